# Route fix checks on damaged inputs

source [file join [file dirname [info script]] route_fix_checks.tcl]
set build_dir [lindex $argv 0]
set work_dir $build_dir/route_fix
set out_dir [lindex $argv 1]
file mkdir $out_dir
set failures 0

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Give the report reader a marker whose box names no layer
set good "violation type: Lef58EolKeepOut\n\tsrcs: net:net10196 net:u_road.layer_road\\\[1\\\].read_data\\\[63\\\]\n"
append good "\tbbox = (56.9590, 29.9760) - (56.9590, 30.0000) on Layer M4\n"
write_file $out_dir/good.rpt $good
if {[catch {route_markers $out_dir/good.rpt} markers] || [llength $markers] != 1
    || [lindex [dict get [lindex $markers 0] sources] 1] ne {net:u_road.layer_road\[1\].read_data\[63\]}} {
  puts "route_fix_broken: FAILED: the reader did not take a well-formed marker: $markers"
  incr failures
} else {
  puts "route_fix_broken: the reader took a well-formed marker"
}
write_file $out_dir/malformed.rpt [string map {" on Layer M4" ""} $good]
if {[catch {route_markers $out_dir/malformed.rpt} message]} {
  puts "route_fix_broken: the reader stopped on the malformed marker: $message"
} else {
  puts "route_fix_broken: FAILED: the reader passed a box line without a layer"
  incr failures
}

# Move one point of a net that the route left alone
# The first net of the DEF whose record holds a plain point gets its x
# moved by one unit.
set handle [open $work_dir/after.def]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set index [regexp -inline -indices -start $start {\n    - (\S+) [^\n]*\n(?:(?!    - )[^\n]*\n)*?      \+ ROUTED M[0-9] \( ([0-9]+) } $text]
if {[llength $index] == 0} {
  puts "route_fix_broken: FAILED: no routed net found in $work_dir/after.def"
  exit 1
}
lassign $index whole name_range x_range
set victim [string range $text {*}$name_range]
set x [string range $text {*}$x_range]
set text [string replace $text {*}$x_range [expr {$x + 1}]]
write_file $out_dir/altered.def $text
unset text
puts "route_fix_broken: moved x $x of $victim by one unit"
if {[catch {changed_def_nets $work_dir/after.def $out_dir/altered.def} changed]} {
  puts "route_fix_broken: FAILED: the comparison stopped: $changed"
  incr failures
} elseif {$changed ne [list $victim]} {
  puts "route_fix_broken: FAILED: the comparison named '$changed' instead of $victim"
  incr failures
} else {
  puts "route_fix_broken: the comparison named the moved net $victim"
}
file delete $out_dir/altered.def

if {$failures > 0} {
  puts "route_fix_broken: $failures checks missed a damaged input"
  exit 1
}
puts "route_fix_broken: the report reader and the wire comparison failed on damaged inputs as they should"
