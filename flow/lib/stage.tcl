# Shared stage procedures

# Start a stage
proc stage_begin {name} {
  global thread_count
  set ::stage_name $name
  set ::stage_start [clock seconds]
  set_thread_count $thread_count
  puts "flow: $name"
}

# Note the time spent so far in the stage
proc stage_mark {label} {
  puts "flow: $::stage_name $label at [expr {[clock seconds] - $::stage_start}] s"
}

# Read the Liberty of every corner
# The kit's libraries differ between corners in arcs of dont-use cells
# (STA-1111, STA-1212), and the SRAM views repeat for each corner (STA-1140).
proc read_timing_views {} {
  global corners libs sram_libs
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $libs($corner) $sram_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the technology, cell and macro LEFs
proc read_physical_views {} {
  global tech_lef cell_lefs sram_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
}

# Set wire parasitics, dont-use cells and the functional constraints
proc setup_timing {} {
  global rc_tcl wire_rc_layer_clock dont_use func_sdc scan_enable_port
  source $rc_tcl

  # Give M8 and M9 the extraction rules' resistance
  # The platform leaves them at zero, which stops any drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Estimate clock wires on M5
  # The platform's clock estimate of 51 ohm/um is almost three times M5's.
  set_wire_rc -clock -layer $wire_rc_layer_clock

  set_dont_use $dont_use
  read_constraints $func_sdc

  # Leave scan_en free
  # Repair leaves a constant net alone, so under case analysis the scan enable
  # would stay one unbuffered net to every scan flop. The sign-off modes hold
  # it by case analysis.
  unset_case_analysis [get_ports $scan_enable_port]
}

# Load the database of an earlier stage
proc load_stage {odb} {
  global build_dir signal_layers
  read_db $build_dir/$odb
  set_routing_layers -signal [join $signal_layers -]
  read_timing_views
  setup_timing
}

# Stop the stage with a message
proc stage_fail {message} {
  puts "flow: $::stage_name FAILED: $message"
  exit 1
}

# Count instances by kind
proc cell_counts {} {
  set counts [dict create cells 0 flops 0 macros 0 slvt 0 taps 0 buffers 0 area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] * 1e-6}]
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[regexp {^BUF} $name]} {
      dict incr counts buffers
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  return $counts
}

# Worst and total negative slack at one corner, in ps
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
  return [list $worst $total]
}

# Write a stage's figures and a timing excerpt
proc stage_report {name} {
  global build_dir setup_corner hold_corner scan_enable_port
  set report $build_dir/$name.rpt

  # Time the functional mode, with scan_en held low as sign-off holds it
  set_case_analysis 0 [get_ports $scan_enable_port]
  lassign [corner_slack $setup_corner max] wns tns
  lassign [corner_slack $hold_corner min] hold_wns hold_tns
  set counts [cell_counts]
  set block [ord::get_db_block]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] * 1e-6}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] * 1e-6}]

  set handle [open $report w]
  puts $handle "stage $name"
  puts $handle [format "wns_ps %.1f" $wns]
  puts $handle [format "tns_ps %.1f" $tns]
  puts $handle [format "hold_wns_ps %.1f" $hold_wns]
  puts $handle [format "hold_tns_ps %.1f" $hold_tns]
  puts $handle "cells [dict get $counts cells]"
  puts $handle "flops [dict get $counts flops]"
  puts $handle "buffers [dict get $counts buffers]"
  puts $handle "macros [dict get $counts macros]"
  puts $handle [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / max(1, [dict get $counts cells])}]]
  puts $handle [format "cell_area_um2 %.1f" [dict get $counts area]]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  if {$core_area > 0} {
    puts $handle [format "core_area_um2 %.1f" $core_area]
    puts $handle [format "utilization %.3f" [expr {([dict get $counts area] + $macro_area) / $core_area}]]
  }
  puts $handle "seconds [expr {[clock seconds] - $::stage_start}]"
  close $handle

  report_checks -path_delay max -scenes $setup_corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
  report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
  unset_case_analysis [get_ports $scan_enable_port]
  puts [exec head -16 $report]
}

# Write the router's marker count beside a routed database
# The layout goes on however many markers the router left, so that sign-off
# judges it; its routing check then fails on each marker.
proc write_route_violations {name report} {
  global build_dir
  set violations [detailed_route_num_drvs]
  set handle [open $build_dir/$name.violations w]
  puts $handle $violations
  close $handle
  if {$violations > 0} {
    puts "flow: WARNING: $violations routing violations remain, see $report"
  }
  return $violations
}

# Write the database and its report
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  stage_report $name
}
