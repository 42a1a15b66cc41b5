# Hand-off constraints of one mode

source [file join [file dirname [info script]] ../flow/mrf_engine/setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
foreach name {HANDOFF_MODE HANDOFF_SDC FLOW_OUT VIEW_SOURCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
}
set mode $::env(HANDOFF_MODE)
stage_begin 8_handoff_sdc_$mode

# Find the inputs
set flow_out [file normalize $::env(FLOW_OUT)]
set source_dir [file normalize $::env(VIEW_SOURCE)]
set mode_sdc $root/constraints/$design.$mode.sdc
set database $source_dir/6_final.odb
set spef $source_dir/6_final.spef
set all_libs {}
foreach corner $corners {
  set libs($corner) [string map [list $build_dir $flow_out] [concat $libs($corner) $sram_libs]]
  set all_libs [concat $all_libs $libs($corner)]
}
foreach input [concat $mode_sdc $database $spef $all_libs] {
  if {![file isfile $input]} {
    stage_fail "missing input $input"
  }
}

# Load every corner with its parasitics
# The reference pin of the port budgets is then the register nearest the
# mean arrival at all three corners together.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Read the mode's constraints as sign-off reads them
set ::clock_tree_built 1
read_constraints $mode_sdc

# Write them out resolved
# The reference pins are leaf register pins of this layout, so the file
# belongs to this database only. write_sdc states no units, so the file is
# headed by the ps and fF that its numbers are in.
set output $::env(HANDOFF_SDC)
write_sdc -no_timestamp $output.partial
set handle [open $output.partial]
set written "set_units -time ps -capacitance fF\n[read $handle]"
close $handle
if {![string match "*-reference_pin*" $written]} {
  stage_fail "the written constraints of $mode have no reference pin"
}
if {[string match "*/opt/signoff*" $written]} {
  stage_fail "the written constraints of $mode still source sign-off's helper"
}
set handle [open $output.partial w]
puts -nonewline $handle $written
close $handle
file rename -force $output.partial $output
puts "handoff_sdc: wrote $output"
