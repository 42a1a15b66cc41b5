# mrf_engine repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
stage_begin 3_3_place
load_stage 3_2_clone.odb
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
