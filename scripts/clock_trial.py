"""Write a scratch copy of the clock stage for trials of the tree (runs/r25_clock_trials.rst).

The copy stops after the port registers are aligned, before the scan hops are
buffered and before setup and hold repair, and writes
build/mrf_engine/trial_$TRIAL.odb. It reads from the environment:
TRIAL (name), TRIAL_THREADS, and optionally TRIAL_CLUSTER, TRIAL_DIAMETER,
TRIAL_BUFFERS, TRIAL_SHARE (balance quantile), TRIAL_CTS_ARGS (extra
clock_tree_synthesis options), TRIAL_FLATTEN (take out the first buffer below
each clock gate when it is the gate's only load) and TRIAL_ICG (a clock gate
cell every gate is swapped to). Run it as
  openroad -no_init -exit -threads N <copy>
from the checkout, with build/mrf_engine/3_3_place.odb, lib/ and sram/ present.
The script fails when the clock stage no longer has the lines it edits.
"""
import argparse
import pathlib
import sys

FLATTEN = r'''
if {[info exists ::env(TRIAL_FLATTEN)]} {
  set flattened 0
  foreach gate [instances_of_master ICG*] {
    set gclk [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach it [$gclk getITerms] { if {[$it isInputSignal]} {lappend loads $it} }
    if {[llength $loads] != 1} continue
    set buf [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$buf getName]]} continue
    set out [[$buf findITerm Y] getNet]
    foreach it [$out getITerms] { if {[$it isInputSignal]} { $it disconnect; $it connect $gclk } }
    odb::dbInst_destroy $buf
    odb::dbNet_destroy $out
    incr flattened
  }
  if {[info exists ::env(TRIAL_ICG)]} {
    set master [[ord::get_db] findMaster $::env(TRIAL_ICG)]
    foreach gate [instances_of_master ICG*] { $gate swapMaster $master }
  }
  puts "trial: $flattened gate roots removed"
}
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="flow/mrf_engine/clock.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    stage = pathlib.Path(args.stage).resolve()
    text = stage.read_text()
    setup_dir = stage.parent
    edits = [
        ("source [file join [file dirname [info script]] setup.tcl]",
         f"source {setup_dir}/setup.tcl\n"
         "set thread_count $::env(TRIAL_THREADS)\n"
         "if {[info exists ::env(TRIAL_CLUSTER)]} {set clock_cluster_size $::env(TRIAL_CLUSTER)}\n"
         "if {[info exists ::env(TRIAL_DIAMETER)]} {set clock_cluster_diameter $::env(TRIAL_DIAMETER)}\n"
         "if {[info exists ::env(TRIAL_BUFFERS)]} {set clock_buffers $::env(TRIAL_BUFFERS)}\n"
         "set trial_cts_args [expr {[info exists ::env(TRIAL_CTS_ARGS)] ? $::env(TRIAL_CTS_ARGS) : {}}]\n"
         "if {[info exists ::env(TRIAL_SHARE)]} {set trial_share $::env(TRIAL_SHARE)}"),
        ("-repair_clock_nets -dont_use_dummy_load",
         "-repair_clock_nets -dont_use_dummy_load {*}$trial_cts_args"),
        ("set balance_share 0.75",
         "set balance_share [expr {[info exists trial_share] ? $trial_share : 0.75}]"),
        ('puts "clock: $removed delay buffers of the tree builder removed"\n',
         'puts "clock: $removed delay buffers of the tree builder removed"\n' + FLATTEN),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"clock_trial: the clock stage has {text.count(old)} copies of: {old.strip()[:60]}")
        text = text.replace(old, new)
    cut = "write_db $build_dir/4_cts_tree.odb"
    if text.count(cut) != 1:
        sys.exit("clock_trial: the clock stage does not write 4_cts_tree.odb once")
    text = text[:text.index(cut)]
    text += 'write_db $build_dir/trial_$::env(TRIAL).odb\nputs "trial: done"\nexit\n'
    pathlib.Path(args.out).write_text(text)
    print(f"clock_trial: wrote {args.out}")


if __name__ == "__main__":
    main()
