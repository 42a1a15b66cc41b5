# mrf_engine timing repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
set thread_count 14
stage_begin 5_3_route_repair
set ::clock_tree_built 1
load_stage 5_2_route_detail.odb
set block [ord::get_db_block]
set route_layers {M2 M7}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# Read the extracted parasitics
# The flow's extraction gave the same worst setup slack as sign-off on run
# r15 (-20.4 ps), so repair works on the figures that sign-off will judge.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_3_route_repair_in.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_route_repair_in.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
stage_mark extracted

# Note each cell's master, place and nets
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  dict set net_pins [$net getName] $pins
}

# Take the fill out
remove_fillers
global_route -start_incremental

# Repair setup with scan_en held low, then hold with it free
# Setup is repaired by sizing and threshold swaps alone: new buffers stop
# repair here (RSZ-0074, no tree from the global routes of a routed block).
# Hold takes a small margin, since every buffer it adds is routed again.
set route_repair_setup_margin_ps 5
set route_repair_hold_margin_ps 2
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_repair_setup_margin_ps -skip_gate_cloning -skip_buffering -skip_buffer_removal
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $route_repair_hold_margin_ps -skip_gate_cloning
stage_mark repaired

# Legalize only the new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "route_repair: [llength $changed] cells added or resized"

# Drop the wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set touched [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [dict get $before [$inst getName]]
      if {[lindex $was 1] ne [$inst getLocation] || [lindex $was 0] ne [[$inst getMaster] getName]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
    incr unrouted
  }
}
puts "route_repair: $rerouted nets changed, $unrouted signal nets without wires to route"
global_route -end_incremental -congestion_report_file $build_dir/5_3_congestion.rpt

# Route the changed nets in detail
set route_last_pass 7
detailed_route -output_drc $build_dir/5_3_route_drc.rpt -droute_end_iter $route_last_pass -verbose 1
stage_mark routed
set violations [detailed_route_num_drvs]
set handle [open $build_dir/5_3_route_repair.violations w]
puts $handle $violations
close $handle

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
write_db $build_dir/5_3_route_repair.odb
