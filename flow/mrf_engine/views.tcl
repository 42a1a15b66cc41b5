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

# Follow make's folders
# The views can be written from a copy of the final files in another folder,
# with the libraries unpacked under that run's own output folder.
set flow_out [expr {[info exists ::env(FLOW_OUT)] ? [file normalize $::env(FLOW_OUT)] : $build_dir}]
set source_dir [expr {[info exists ::env(VIEW_SOURCE)] ? [file normalize $::env(VIEW_SOURCE)] : $build_dir}]
set corner_libs [string map [list $build_dir $flow_out] [concat $libs($corner) $sram_libs]]
set database $source_dir/6_final.odb
set spef $source_dir/6_final.spef
foreach input [concat $database $spef $func_sdc $corner_libs] {
  if {![file isfile $input]} {
    stage_fail "missing input $input"
  }
}
set view_dir $flow_out/views
file mkdir $view_dir

# Read one corner only
# With several corners loaded, the fast view took the slow clock-to-output
# and would hide hold misses at the top.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners $corner
foreach lib $corner_libs {
  read_liberty -corner $corner $lib
}
read_db $database
source $rc_tcl
set ::clock_tree_built 1

# Drop the boundary drivers from the constraints
# write_timing_model counts a port's driving cell into every arc, the clock
# port's into every setup, hold and output arc, and set_drive 0 does not
# remove it. The top drives the pins with its own cells.
set handle [open $func_sdc]
set constraints [read $handle]
close $handle
if {[regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $constraints {} constraints] == 0} {
  stage_fail "no set_driving_cell line in $func_sdc to drop"
}
set model_sdc $view_dir/${design}_$corner.model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
read_constraints $model_sdc
set_case_analysis 0 [get_ports $scan_enable_port]
read_spef -corner $corner $spef

# Measure the insertion delay at the registers
# The mean is the one the port budgets count from, midway between the early
# and late arrival of each register. Spread and skew use the late arrival,
# and clock gates count as neither.
set mean_ps [mean_clock_arrival clk]
set late {}
set sram_late {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock] && ![regexp {^(DFF|SDF)} [$master getName]]} {
    continue
  }
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop\)} [$path tag]] && ($arrival eq "" || [$path arrival] > $arrival)} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    stage_fail "no propagated clock arrival at [get_full_name $pin]"
  }
  if {[$master isBlock]} {
    lappend sram_late [expr {$arrival * 1e12}]
  } else {
    lappend late [expr {$arrival * 1e12}]
  }
}
if {[llength $late] == 0 || [llength $sram_late] == 0} {
  stage_fail "the clock reaches [llength $late] registers and [llength $sram_late] SRAM clock pins"
}
set late_min [tcl::mathfunc::min {*}$late]
set late_max [tcl::mathfunc::max {*}$late]
set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
puts [format "views: %s mean insertion %.1f ps, latest %.1f ps, skew %.1f ps over %d registers" \
  $corner $mean_ps $late_max [expr {$late_max - $late_min}] [llength $late]]

# Write the timing model
# It is written under a temporary name and renamed last, because make takes
# it as the target of the whole session.
set lib_file $view_dir/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib_file.partial

# State the insertion delay in the model
# The clock tree path arcs give only the earliest and latest register, while
# the top balances its tree to the mean.
set handle [open $lib_file.partial]
set model [read $handle]
close $handle
set comment [format "mean clock insertion %.1f ps at %s from the clk pin to the registers, latest %.1f ps, skew %.1f ps, inputs without a driving cell" \
  $mean_ps $corner $late_max [expr {$late_max - $late_min}]]
if {[regsub {comment\s*:\s*""\s*;} $model "comment : \"$comment\" ;" model] != 1} {
  stage_fail "no empty comment in the model to fill"
}
set handle [open $lib_file.partial w]
puts -nonewline $handle $model
close $handle

# Write the clock figures for the summary
set clock_facts $view_dir/${design}_$corner.clock.tsv
set handle [open $clock_facts w]
puts $handle "corner\t$corner"
puts $handle "registers\t[llength $late]"
puts $handle [format "mean_insertion_ps\t%.1f" $mean_ps]
puts $handle [format "late_min_ps\t%.1f" $late_min]
puts $handle [format "late_mean_ps\t%.1f" $late_mean]
puts $handle [format "late_max_ps\t%.1f" $late_max]
puts $handle [format "skew_ps\t%.1f" [expr {$late_max - $late_min}]]
puts $handle "srams\t[llength $sram_late]"
puts $handle [format "sram_late_min_ps\t%.1f" [tcl::mathfunc::min {*}$sram_late]]
puts $handle [format "sram_late_max_ps\t%.1f" [tcl::mathfunc::max {*}$sram_late]]
puts $handle "end"
close $handle

# Write the abstract once
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: wrote $view_dir/$design.lef"
}

file rename -force $lib_file.partial $lib_file
puts "views: wrote $lib_file"
