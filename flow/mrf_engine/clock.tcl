# mrf_engine clock tree

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks query clock scan} {
  source $root/flow/lib/$script.tcl
}
stage_begin 4_cts
load_stage 3_3_place.odb
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers. They are hung on the register tree once it is built.
set root_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach pin [$root_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $pin
  }
}
foreach pin $sram_clock_pins {
  $pin disconnect
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Build the tree
# Wires are estimated on M5 (setup.tcl), whose resistance is a third of the
# platform's clock estimate. The root nets get the double-spacing rule.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr root_only -repair_clock_nets -dont_use_dummy_load
stage_mark tree

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the gated branches
# The tree builder clocks every gate from a tree of its own and leaves the
# branches below the gates up to 80 ps apart. Buffers ahead of the early
# gates, and ahead of the register tree, bring each branch's mean arrival to
# the latest one.
balance_clock_branches $root_net $clock_delay_buffer $clock_balance_tolerance_ps 4
estimate_parasitics -placement
stage_mark balanced

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own, because two macro clock pins on one leaf
# slowed it by 100 ps. The tap is chosen so the macro sees the flops' mean
# arrival.
sta::worst_slack_cmd max
set flop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flop_pins [$inst getName]/CLK
  }
}
set flop_mean [mean_arrival_ps $flop_pins]
foreach pin $sram_clock_pins {
  lassign [hang_macro_clock $pin $root_net $flop_mean $clock_macro_buffer 60] tap estimate
  puts [format "clock: %s/%s from %s, estimated %.1f ps against a flop mean of %.1f ps" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$tap getName] $estimate $flop_mean]
}
global_connect
detailed_placement
stage_mark srams
write_db $build_dir/4_cts_tree.odb

# Stitch the scan chains from the latest clocks to the earliest
# Stitched by placement alone, the QN to SI hops crossed up to 170 ps of skew
# and hold repair would have needed several buffers on most of the 13,600
# hops. Repair then buffers the long hops between arrival steps.
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrival [dict create]
foreach pin $flop_pins {
  dict set arrival [file dirname $pin] [clock_arrival_ps $pin]
}
set arrival_step_ps 10
stitch_scan_chains $scan_enable_port $build_dir/scan_chains.txt $arrival $arrival_step_ps

# Buffer the long scan hops
# Repair right after the stitching stops on EST-0104, inconsistent parasitics;
# a legalization pass and a new estimate first clear that.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
stage_mark scan

# Source the constraints again with the tree built
# The port budgets now count from the mean arrival at the registers, which
# the SDC reads once, after the tree is final.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_clock_skew -setup -scenes $setup_corner -digits 1
report_clock_skew -hold -scenes $hold_corner -digits 1
report_clock_latency -scenes $setup_corner -include_internal_latency -digits 1

# Repair setup with scan_en held low
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning
stage_mark setup

# Repair hold with scan_en free
# Hold is repaired with the enable switching, so the scan-enable tree and the
# shift paths into SI are held to the same margin as the functional paths.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin_ps -skip_gate_cloning
stage_mark hold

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
save_stage 4_cts
