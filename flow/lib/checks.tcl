# Stage checks

# Fail on unconstrained endpoints and on unclocked or undelayed ports
proc check_constraints {} {
  tee -variable report -quiet {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
      -unconstrained_endpoints -loops -generated_clocks
  }
  if {[string trim $report] ne ""} {
    puts $report
    stage_fail "check_setup found unconstrained or unclocked paths"
  }
  puts "check_constraints: check_setup clean"
}

# Read the SDC and fail on any name that matches nothing
proc read_constraints {sdc} {
  tee -variable report [list read_sdc $sdc]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $report line]} {
    stage_fail "reading [file tail $sdc]: $line"
  }
}

# Fail on a macro off its grid, outside the core or over another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_fail "macro $name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name lies outside the core"
    }
    # Check the M4 pins against the tracks
    # The pins sit 60 nm above the origin and the tracks 12 nm above each
    # multiple of 48 nm, so the origin must lie on a multiple of 48 nm.
    if {$y % 48 != 0} {
      stage_fail "macro $name has its M4 pins off track (y = $y)"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        stage_fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "check_macros: [llength $boxes] macros placed, on track and apart"
}

# Fail on any supply pin left unconnected
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "check_supply_pins: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    stage_fail "$open supply pins unconnected"
  }
  puts "check_supply_pins: every supply pin connected"
}

# Fail on any part of the grid, or any placed cell, that the supplies miss
# Cells count only once they sit in rows, so run it on a legal placement.
proc check_supply_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || $result != 1} {
      stage_fail "check_power_grid found a disconnected part of $net"
    }
  }
  puts "check_supply_grid: VDD and VSS grids reach every shape and cell"
}
