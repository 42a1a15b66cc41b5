# mrf_engine synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]
package require json

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "$root/design.json"}]
if {![file exists $design_json]} {
  error "synth: $design_json does not exist"
}
set handle [open $design_json]
set description [json::json2dict [read $handle]]
close $handle
if {![dict exists $description files] || [llength [dict get $description files]] == 0} {
  error "synth: $design_json lists no RTL files"
}
set top [dict get $description top]
set rtl_files {}
foreach source [dict get $description files] {
  lappend rtl_files [file join $root $source]
}
set include_args {}
if {[dict exists $description inc] && [dict get $description inc] ne "null"} {
  foreach directory [dict get $description inc] {
    lappend include_args -I [file join $root $directory]
  }
}

# Read cells and macros as black boxes
set all_libs [concat $libs($setup_corner) $sram_libs]
foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
# The SRAM macros are kept as black boxes, so a behavioural model that
# shares their name is never synthesized.
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $top -G N_PASSES=$n_passes -j $thread_count]
foreach macro $sram_macros {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$include_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Keep one reset register per region
# Their inputs are equal, so opt_merge would fold them into one flop that
# drives the whole die.
setattr -set keep 1 {t:$dff} w:*u_reset_tree.* %ci1 %i

# Map register arrays one word at a time
# synth would join the words of each array into one wide word, which renames
# its flops (s2_product_high[4][0] becomes s2_product_high[1][0]) and leaves
# the rtl check pairing flops with other bits of the RTL.
yosys proc
memory_collect
memory_map
opt_clean

# Hide the locals of procedural blocks
# A local such as $138.level_b can alias a flop output and would give the
# flop its name, which no RTL register has.
yosys rename -hide w:*.$*

# Map to generic gates
# No adder map and no ABC inside synth, so that the delay script below sees
# the whole arithmetic.
synth -top $top -flatten -booth -noabc -run :fine

# Map carry chains to Kogge-Stone prefix trees
# ABC keeps the structure it is given, and the default carry chains came out as
# ripple chains of MAJ cells 14 deep in the bank-read and refit stages.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -purge
synth -top $top -noabc -run fine:check

# Name registers after their outputs
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# Map flops to LVT
dfflibmap -liberty $flop_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# Map logic for delay
# Two rounds of restructuring and mapping, as in the deep speed script of
# OpenROAD-flow-scripts, which runs five. The unplaced register paths met the
# clock with two rounds and missed by 52 ps with five, and mapping took 120 s
# instead of 228 s of the time CI waits for.
setundef -zero
set constraint_file $build_dir/synth/abc.constr
file mkdir [file dirname $constraint_file]
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set script_file $build_dir/synth/abc_speed.script
set round {&st &syn2 {&if -g -K 6} &synch2 &nf}
set handle [open $script_file w]
puts $handle [join [concat {{&get -n} &st &dch &nf} $round $round {&put {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}}] \n]
close $handle
set abc_args [list -script $script_file -D $clock_period_ps -constr $constraint_file]
foreach lib $libs($setup_corner) {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
check -assert -mapped

# Report
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth/stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
