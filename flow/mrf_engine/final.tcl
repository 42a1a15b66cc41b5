# mrf_engine final database and views

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
source $root/scripts/routed_timing.tcl
stage_begin 6_final
set ::clock_tree_built 1
load_routed_db 5_5_route_fix.odb
global_connect

# Lay the M8 strap over the top rail, clipped by pdngen, at the mesh's width
source [file join [file dirname [info script]] power_edge.tcl]
widen_edge_straps 0.2

# Check the cloning rule on the routed netlist
source $root/scripts/clone_registers.tcl
set above [clone_datapath_above $build_dir/6_final_fanout.tsv $clone_fanout_limit $reset_port]
if {$above > 0} {
  stage_fail "$above datapath registers above $clone_fanout_limit sinks after repair, see 6_final_fanout.tsv"
}
puts "final: no datapath register above $clone_fanout_limit sinks"

# Check antennas and supplies
# ASAP7's technology LEF has no antenna rules, so check_antennas has nothing
# to find; it runs so that a rule added to the LEF would show.
check_antennas -report_file $build_dir/6_antennas.rpt
check_supply_pins
check_supply_grid

# Write the views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v

# Extract, then read the SDC
# One rule set serves every corner. The SDC written here carries the
# reference register chosen on the extracted layout.
read_routed_timing $build_dir/6_final.spef
write_sdc $build_dir/6_final.sdc

# Count the pins over the slew limit
report_check_types -max_slew -violators -digits 1 > $build_dir/6_final_slew.rpt
set handle [open $build_dir/6_final_slew.rpt]
set slew_over [regexp -all {\(VIOLATED\)} [read $handle]]
close $handle
puts "final: $slew_over pins over the slew limit, see 6_final_slew.rpt"

stage_report 6_final
