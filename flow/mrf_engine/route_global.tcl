# mrf_engine global route

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
stage_begin 5_1_route_global
set ::clock_tree_built 1
load_stage 4_cts.odb

# Route signals on M2 to M7
# M1 stays with the cells' own pins, inside the M1 to M7 that signals may use.
set route_layers {M2 M7}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# Keep more of M2 and M3 free for the detailed router
# With 0.25 on every layer (run r14) the global route filled M2 and M3 to 50%
# and 53% and M6 and M7 to only 17% and 11%, and detailed routing of that
# route ended its first pass with 67,818 markers, most of them on M2 and M3
# (18,756 shorts on M3 alone). Higher adjustments there move wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M5-M7 0.15

# Legalize and route the changed nets again
# Every call to global_route sets its resistance mode again, so the
# incremental calls give the flag too.
proc reroute {name} {
  global build_dir
  global_route -start_incremental -resistance_aware
  detailed_placement
  global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/5_1_congestion_$name.rpt
  estimate_parasitics -global_routing
}

# Route globally, weighing layer resistance
# Without it, run r21's routed tree put 50 ps of wire on clknet_3_3_0_clk_regs
# to its far leaf buffers (17 ps on the clock stage's estimate), from a
# chain through all eight loads at 3.5 kOhm, and its skew grew from 60 to
# 123 ps at SS. The same clock-stage database read 108 ps of skew on the
# global route without the flag and 56 ps with it.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose \
  -resistance_aware
estimate_parasitics -global_routing
stage_mark routed

# Repair slew and capacitance on the routed estimate
set route_slew_margin 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
reroute design
stage_mark design

# Repair setup with scan_en held low, then hold with it free
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning
unset_case_analysis [get_ports $scan_enable_port]
set hold_buffer_percent 30
repair_timing -hold -hold_margin $hold_margin_ps -skip_gate_cloning -max_buffer_percent $hold_buffer_percent
reroute timing
stage_mark timing

# Repair slew and capacitance again after timing repair
# Timing repair and its reroute left 28 pins over the slew limit at SS on
# run r16's routed estimate (worst 394 ps against 320, a scan flop driving
# five loads over 27 um), and detailed routing then 61. One more pass with a
# wider margin buffers them.
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
reroute final
stage_mark "design again"

# Repair hold again, then setup by threshold swaps alone
# On run r18 the legalization and buffering after timing repair took setup
# from +0.03 to -39.6 ps and hold from +12.0 to -17.1 ps. Hold buffers need
# one more legalization; threshold swaps keep every footprint, so none
# follows them.
repair_timing -hold -hold_margin $hold_margin_ps -skip_gate_cloning -max_buffer_percent $hold_buffer_percent
reroute hold
set_case_analysis 0 [get_ports $scan_enable_port]
global_route -start_incremental -resistance_aware
repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap
global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/5_1_congestion_swaps.rpt
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable_port]
stage_mark swapped

# Repair slew once more after the hold buffers
# On run r18 the hold buffers, legalization and reroutes after the second slew
# repair lengthened long nets to the lane queues again (routes two to three
# times their bounding box), and 13 far loads ended over the limit. This pass
# added 24 buffers and cleared them on a new global route of that database.
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
reroute slew
set_case_analysis 0 [get_ports $scan_enable_port]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
unset_case_analysis [get_ports $scan_enable_port]
stage_mark slew

# Keep the repaired database
write_db $build_dir/5_1_route_global_repaired.odb

# Fill the rows
# Fillers and decaps go in before detailed routing, so the router sees them
# and no decap lands against a finished wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

check_supply_pins
check_constraints
save_stage 5_1_route_global
