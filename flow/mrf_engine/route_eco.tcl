# mrf_engine register clones on the routed database

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks query} {
  source $root/flow/lib/$script.tcl
}
source $root/scripts/clone_registers.tcl
set thread_count 14
stage_begin 5_4_route_eco
set ::clock_tree_built 1
load_stage 5_3_route_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Find the datapath registers above the fanout limit
# The clock stage splits wide clock gates into copies on the same enable, so
# the register that drives an enable gains a sink for every copy. In run r20
# three valid bits ended with 33 to 36 sinks after routing.
file mkdir $build_dir/clone
clone_dump $build_dir/clone/routed.tsv $clone_fanout_limit $reset_port
set registers {}
set handle [open $build_dir/clone/routed.tsv]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "register" && [lindex $fields 3] eq "datapath"} {
    lappend registers [lindex $fields 1]
  }
}
close $handle
puts "route_eco: [llength $registers] datapath registers above $clone_fanout_limit sinks"

# Count the sinks behind one load pin, through repeaters
# Scan pins are no sinks, as in the clone stage's count. The second figure
# tells whether the scan chain passes behind the pin.
proc sinks_behind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[clone_is_flop $inst] && $pin in {SI SE}} {
    return [list 0 [expr {$pin eq "SI"}]]
  }
  if {![clone_is_repeater $inst]} {
    return {1 0}
  }
  set count 0
  set scan 0
  set net [clone_output_net $inst]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [sinks_behind $load] sinks chain
      incr count $sinks
      set scan [expr {$scan || $chain}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set scan 1
    } else {
      incr count
    }
  }
  return [list $count $scan]
}

# Nothing to clone leaves the routed database as it is
# The clock stage clones the registers that drive split clock gates, so this
# stage normally finds none; a detailed route of the unchanged block would
# only cost time and risk new markers.
set clones {}
set list_rows {}
file delete -force $build_dir/5_4_route_eco.violations
if {[llength $registers] > 0} {
  # Clone each one and move whole branches of its output to the clone
  # A branch is a load pin of the register's own output net with every sink
  # behind it, so only the two output nets and the clone's input nets change.
  # The clone joins the scan chain right after its register.
  global_route -start_incremental -resistance_aware
  set changed_nets [dict create]
  foreach name $registers {
    set register [$block findInst $name]
    set output [[$register findITerm QN] getNet]
    set branches {}
    set successor ""
    set total 0
    set taken 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $register} {
        continue
      }
      lassign [sinks_behind $iterm] count scan
      incr total $count
      if {$scan} {
        if {$successor ne ""} {
          stage_fail "$name feeds two scan inputs"
        }
        set successor $iterm
        set taken $count
      } else {
        lappend branches [list $iterm $count]
      }
    }
    if {[llength [$output getBTerms]] > 0} {
      stage_fail "$name drives a port directly"
    }
    if {$successor eq ""} {
      stage_fail "$name has no scan successor on its output net"
    }

    # Move the largest branches that fit the clone
    # The branch to the next scan input goes with the clone.
    set moved {}
    set kept [expr {$total - $taken}]
    foreach branch [lsort -integer -decreasing -index 1 $branches] {
      lassign $branch iterm count
      if {$kept <= $clone_fanout_limit} {
        break
      }
      if {$taken + $count <= $clone_fanout_limit} {
        lappend moved $iterm
        incr taken $count
        incr kept -$count
      }
    }
    if {$kept > $clone_fanout_limit} {
      stage_fail "$name keeps $kept sinks after its branches are split"
    }

    # Name the clone after the register that the clone stage cloned
    regsub {_clone[0-9]+$} $name "" base
    set index 1
    while {[$block findInst "${base}_clone$index"] ne "NULL"} {
      incr index
    }
    set clone_name "${base}_clone$index"
    set clone [odb::dbInst_create $block [$register getMaster] $clone_name]
    set clone_net [odb::dbNet_create $block "${clone_name}_QN"]
    foreach pin {D CLK SE} {
      set net [[$register findITerm $pin] getNet]
      [$clone findITerm $pin] connect $net
      dict set changed_nets [$net getName] $net
    }
    [$clone findITerm QN] connect $clone_net
    [$clone findITerm SI] connect $output
    foreach iterm [concat $moved [list $successor]] {
      $iterm disconnect
      $iterm connect $clone_net
    }
    dict set changed_nets [$output getName] $output
    dict set changed_nets [$clone_net getName] $clone_net

    # Place the clone at its branches' first load
    lassign [[lindex [concat $moved [list $successor]] 0] getAvgXY] found x y
    lappend clones [list $clone $x $y]
    lappend list_rows [join [list $name [[$register getMaster] getName] datapath \
      [format %.1f [get_property [sta::find_pin "$name/QN"] slack_max]] $total 2 $clone_name "$kept $taken"] ,]
    puts "route_eco: $name ($total sinks) keeps $kept, $clone_name takes $taken and its scan successor"
  }

  # Put each clone in the filler run nearest its branches
  # Only fillers and decaps give way, so no placed cell or wire moves. The
  # rest of a run is filled again. The clone keeps two sites from the cells on
  # either side: set flush against a flop, it left a D pin of the first try
  # without an access point (DRT-1231).
  proc is_filler {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
  }

  proc filler_runs {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[is_filler $inst]} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [$inst getMaster] $inst]
      }
    }
    set runs {}
    dict for {y cells} $rows {
      set run {}
      set end ""
      foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x master inst
        if {$end ne "" && $x != $end} {
          lappend runs $run
          set run {}
        }
        lappend run $inst
        set end [expr {$x + [$master getWidth]}]
      }
      lappend runs $run
    }
    return $runs
  }

  set runs [filler_runs]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set gap [expr {2 * $site_width}]
  foreach entry $clones {
    lassign $entry clone x y
    set width [expr {[[$clone getMaster] getWidth] + 2 * $gap}]
    set best ""
    foreach run $runs {
      if {[llength $run] == 0} {
        continue
      }
      lassign [[lindex $run 0] getLocation] run_x run_y
      set last [lindex $run end]
      set run_end [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
      if {$run_end - $run_x < $width} {
        continue
      }
      set distance [expr {abs($run_x - $x) + abs($run_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $run
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      stage_fail "no filler run is wide enough for [$clone getName]"
    }
    lassign [[lindex $best 0] getLocation] run_x run_y
    set orient [[lindex $best 0] getOrient]
    set taken 0
    foreach filler $best {
      if {$taken >= $width} {
        break
      }
      incr taken [[$filler getMaster] getWidth]
      odb::dbInst_destroy $filler
    }
    $clone setOrient $orient
    $clone setLocation [expr {$run_x + $gap}] $run_y
    $clone setPlacementStatus PLACED
    set runs [lsearch -all -inline -not -exact $runs $best]
    puts [format "route_eco: %s placed %.1f um from its branches" [$clone getName] [expr {double($best_distance) / $dbu}]]
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Route the changed nets again
  # Each net whose pins changed loses its wires, and the router fills them in
  # around the rest of the routed block. So do the nets of the cells within
  # 3 um of a clone, whose pin access the clone can change.
  foreach entry $clones {
    set box [[lindex $entry 0] getBBox]
    set margin [expr {3 * $dbu}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
          [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set changed_nets [$net getName] $net
        }
      }
    }
  }
  puts "route_eco: [dict size $changed_nets] nets routed again"
  foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/5_4_congestion.rpt
  set route_layers {M2 M7}
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

  # Route in detail
  # An ECO route can stop on a pin that lost its access point (DRT-1231), on a
  # net that was not touched. That net loses its wires too, and the route
  # starts again, three times at most.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/5_4_route_drc.rpt -droute_end_iter 7 -verbose 1} message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      stage_fail "detailed route: $message"
    }
    set handle [open $build_dir/logs/5_4_route_eco.log]
    set text [read $handle]
    close $handle
    set freed 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    if {$freed == 0} {
      stage_fail "detailed route stopped on DRT-1231, and no net of the pin in the log had wires left"
    }
    puts "route_eco: attempt $attempt stopped on DRT-1231, $freed nets freed"
  }
  write_route_violations 5_4_route_eco 5_4_route_drc.rpt
}

# List the new clones
set handle [open $build_dir/clones_routed.csv w]
puts $handle "register,master,kind,slack_ps,inputs,copies,clones,inputs_per_copy"
foreach row $list_rows {
  puts $handle $row
}
close $handle

# Write the chain list from the netlist
# A chain runs from its scan_in port through repeaters to an SI pin, and from
# each QN through repeaters to the next SI pin or to its scan_out port.
proc scan_next {net} {
  foreach hop [nets_through_repeaters $net] {
    foreach iterm [$hop getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [clone_is_flop [$iterm getInst]]} {
        return [$iterm getInst]
      }
    }
    foreach bterm [$hop getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return "port"
      }
    }
  }
  return ""
}

set handle [open $build_dir/scan_chains.txt w]
puts $handle "# chain position instance"
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {1} {
    set next [scan_next $net]
    if {$next eq "port"} {
      break
    }
    if {$next eq ""} {
      stage_fail "chain $chain ends after position $position without reaching scan_out"
    }
    puts $handle "$chain $position [$next getName]"
    incr position
    set net [[$next findITerm QN] getNet]
  }
  incr stitched $position
}
close $handle
set flops [llength [instances_of_master SDF*]]
if {$stitched != $flops} {
  stage_fail "the chains hold $stitched of $flops scan flops"
}
puts "route_eco: $stitched flops in 16 chains written to scan_chains.txt"

# Check that no datapath register is left above the limit
set remaining [clone_datapath_above $build_dir/clone/routed_after.tsv $clone_fanout_limit $reset_port]
if {$remaining > 0} {
  stage_fail "$remaining datapath registers still above $clone_fanout_limit sinks"
}
write_db $build_dir/5_4_route_eco.odb
