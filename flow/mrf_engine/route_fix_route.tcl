# mrf_engine route fix: route of the picked nets on the routed block

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
set thread_count [expr {[info exists ::env(ROUTE_FIX_THREADS)] ? $::env(ROUTE_FIX_THREADS) : 14}]
stage_begin 5_5_route_fix_route
set work_dir $build_dir/route_fix
set ::clock_tree_built 1
load_stage 5_4_route_eco.odb
set block [ord::get_db_block]

# Read the nets to route
set routed_names {}
set handle [open $work_dir/nets.txt]
while {[gets $handle line] >= 0} {
  if {$line eq ""} {
    continue
  }
  if {[$block findNet $line] eq "NULL"} {
    stage_fail "net $line of nets.txt is not in 5_4_route_eco.odb"
  }
  lappend routed_names $line
}
close $handle
if {[llength $routed_names] == 0} {
  stage_fail "nets.txt names no net"
}
puts "route_fix_route: [llength $routed_names] nets to route: [join $routed_names {, }]"

# Route on the layers and with the adjustments of the global route
set route_layers {M2 M7}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M5-M7 0.15

# Take the picked nets' wires off and route them globally
global_route -start_incremental -resistance_aware
foreach name $routed_names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -resistance_aware -congestion_report_file $work_dir/congestion.rpt
stage_mark "global route"

# Route in detail, eight passes at most, as the detailed route stage
detailed_route -output_drc $build_dir/5_5_route_drc.rpt -droute_end_iter 7 -verbose 1
stage_mark "detailed route"
write_route_violations 5_5_route_fix 5_5_route_drc.rpt
write_db $work_dir/routed.odb
