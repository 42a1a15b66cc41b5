# mrf_engine hand-off views

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
set corner $::env(VIEW_CORNER)
if {[lsearch -exact $corners $corner] < 0} {
  error "views.tcl: no corner $corner, the corners are $corners"
}
stage_begin 7_views_$corner
set view_dir $build_dir/views
file mkdir $view_dir

# Read one corner only
# With several corners loaded, the fast view took the slow clock-to-output
# and would hide hold misses at the top.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners $corner
foreach lib [concat $libs($corner) $sram_libs] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
source $rc_tcl
set ::clock_tree_built 1
read_constraints $func_sdc
set_case_analysis 0 [get_ports $scan_enable_port]
read_spef -corner $corner $build_dir/6_final.spef

# Drive the inputs ideally
# The driving cell of the constraints would be counted into every arc of the
# model, and the top adds its own.
set_drive 0 [all_inputs]

# Write the timing model and, once, the abstract
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "views: wrote $view_dir/${design}_$corner.lib"
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: wrote $view_dir/$design.lef"
}
