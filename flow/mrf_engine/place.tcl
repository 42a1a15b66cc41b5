# mrf_engine repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
# Fan the macro input pins of a net out through buffers of their own
# A net to many pins of an SRAM (the write mask: 32 pins along the pin
# column) is otherwise buffered by repair_design as a chain along the column,
# one buffer a pin pair. Here the pins are sorted along the column and taken
# in groups, each group gets a buffer beside its middle outside the halo, and
# the driver's net then reaches only the group buffers.
proc fan_out_macro_pins {group_size buffer_cell clearance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    stage_fail "fan_out_macro_pins: no master $buffer_cell"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set clearance [expr {round($clearance_um * $dbu)}]
  set added 0
  set nets 0
  foreach net [$block getNets] {
    # Only nets that a logic cell drives: the clock, ports and ties stay
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || $driver eq "NULL"
        || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # The macro input pins of the net, macro by macro
    set by_macro [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          stage_fail "fan_out_macro_pins: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
        }
        dict lappend by_macro [$inst getName] [list $y $x $iterm]
      }
    }
    dict for {macro pins} $by_macro {
      if {[llength $pins] <= $group_size} {
        continue
      }
      incr nets
      puts "fan_out_macro_pins: [$net getName], [llength $pins] pins of $macro"
      set pins [lsort -integer -index 0 $pins]
      set box [[$block findInst $macro] getBBox]
      for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
        set group [lrange $pins $first [expr {$first + $group_size - 1}]]
        set sum_y 0
        foreach pin $group {
          incr sum_y [lindex $pin 0]
        }
        set y [expr {$sum_y / [llength $group] - $height / 2}]
        # Stand outside the macro on the side of its pins
        set pin_x [lindex $group 0 1]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
          set x [expr {[$box xMin] - $clearance - $width}]
        } else {
          set x [expr {[$box xMax] + $clearance}]
        }
        set name macro_fanout_$added
        set inst [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_Y]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        foreach pin $group {
          set iterm [lindex $pin 2]
          $iterm disconnect
          $iterm connect $out
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
      }
    }
  }
  puts "fan_out_macro_pins: $nets nets with over $group_size pins of one macro, $added buffers"
  return $added
}

stage_begin 3_3_place
load_stage 3_2_clone.odb

# Fan the SRAM write masks out in groups of eight pins (40 fF)
fan_out_macro_pins 8 BUFx4f_ASAP7_75t_L 2.5
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Hold scan_en low again for setup repair
# The scan enable is left free so that repair buffers its net. In the
# functional mode its paths are not timed, so setup repair must not chase them.
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin_ps

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supply_pins
check_supply_grid
check_constraints
save_stage 3_3_place
