# mrf_engine global placement

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
stage_begin 3_1_place_global
load_stage 2_floorplan.odb

# Place for timing at the target clock
# Routability-driven mode is left out, at 54% utilization with M5 to M7 free
# over every macro. One timing-driven pass at 30% overflow, in place of two,
# halved the placement time for a similar result.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 \
  -timing_driven_net_reweight_overflow {30}
stage_mark placed

# Connect the supplies of the buffers that timing-driven placement kept
global_connect
estimate_parasitics -placement

# Check the placed design
check_macros
check_supply_pins
check_constraints

save_stage 3_1_place_global
