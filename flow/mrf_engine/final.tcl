# mrf_engine final database and views

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
stage_begin 6_final
set ::clock_tree_built 1
load_stage 5_2_route_detail.odb
global_connect

# Check the cloning rule on the routed netlist
# A scan hop into the next flop's SI pin is not a datapath sink.
source $root/scripts/clone_registers.tcl
clone_dump $build_dir/6_final_fanout.tsv $clone_fanout_limit $reset_port
set handle [open $build_dir/6_final_fanout.tsv]
set sinks [dict create]
set kinds [dict create]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "register"} {
    dict set kinds [lindex $fields 1] [lindex $fields 3]
    dict set sinks [lindex $fields 1] 0
  } elseif {[lindex $fields 0] eq "leaf" && [lindex $fields 2] eq "pin" && ![string match */SI [lindex $fields 3]]} {
    dict incr sinks [lindex $fields 1]
  }
}
close $handle
set above {}
dict for {name count} $sinks {
  if {$count > $clone_fanout_limit && [dict get $kinds $name] eq "datapath"} {
    lappend above "$name ($count)"
  }
}
if {[llength $above]} {
  stage_fail "datapath registers above $clone_fanout_limit sinks after repair: [join $above {, }]"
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
set fill_masters {}
foreach flavor {L R SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_L$} $cell _$flavor]
  }
}
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# Extract and report
# One rule set serves every corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
stage_report 6_final
