# mrf_engine register cloning

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}
source $root/scripts/clone_registers.tcl
stage_begin 3_2_clone
load_stage 3_1_place_global.odb
estimate_parasitics -placement

# List the registers above the fanout limit with their placed slack
file mkdir $build_dir/clone
clone_dump $build_dir/clone/registers.tsv $clone_fanout_limit $reset_port

# Split their loads by location
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python $root/scripts/clone_registers.py $build_dir/clone/registers.tsv \
  --limit $clone_fanout_limit --plan $build_dir/clone/plan.tsv --list $build_dir/clones.csv]
clone_apply $build_dir/clone/plan.tsv
global_connect

# Check that no datapath register is left above the limit
set remaining [clone_datapath_above $build_dir/clone/remaining.tsv $clone_fanout_limit $reset_port]
if {$remaining > 0} {
  stage_fail "$remaining datapath registers still above $clone_fanout_limit inputs"
}

estimate_parasitics -placement
check_constraints
save_stage 3_2_clone
