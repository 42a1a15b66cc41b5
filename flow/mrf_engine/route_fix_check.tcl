# mrf_engine router's checker for the route fix stage, in a session of its own
#
# Reads route_fix/check.odb and, from the file named by ROUTE_FIX_CHECKS, one
# line for each check: the report to write and the box, in database units.

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/route_fix/check.odb
set handle [open $::env(ROUTE_FIX_CHECKS)]
set lines [split [string trim [read $handle]] \n]
close $handle
set index 0
foreach line $lines {
  lassign $line report x0 y0 x1 y1
  incr index
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $report -marker_name route_fix_check_$index
}
puts "route_fix_check: [llength $lines] boxes checked"
