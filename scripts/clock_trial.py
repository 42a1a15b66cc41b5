"""Write a scratch copy of the clock stage for trials of the tree (runs/r25_clock_trials.rst).

The copy stops after the port registers are aligned, before the scan hops are
buffered and before setup and hold repair, and writes
build/mrf_engine/trial_$TRIAL.odb. It reads from the environment:
TRIAL (name), TRIAL_THREADS, and optionally TRIAL_CLUSTER, TRIAL_DIAMETER,
TRIAL_BUFFERS, TRIAL_SHARE (balance quantile), TRIAL_CTS_ARGS (extra
clock_tree_synthesis options), TRIAL_GATE_FLOPS and TRIAL_GATE_SPAN (the
gate split's flop and span limits), and TRIAL_VT (a threshold flavour, L, R or
SL, for the tree's buffers, its root and port buffer, the SRAM clock buffers
and the clock gates; the balance's delay buffers keep theirs). The hooks of the earlier trials that took
the buffers below the clock gates out (TRIAL_FLATTEN, TRIAL_COLLAPSE) are gone,
since the clock stage itself now hangs each gate's flops on its output.
It prints the spread of the branch means right after the balance and at the
end, and writes each branch's mean to branches_balanced.tsv and
branches_final.tsv. Each trial writes these and its clone, clone-list and scan
files under build/mrf_engine/trial_$TRIAL,
so that trials can run side by side, and prints the worst clock pin slew. Run it as
  openroad -no_init -exit -threads N <copy>
from the checkout, with build/mrf_engine/3_3_place.odb, lib/ and sram/ present.
The script fails when the clock stage no longer has the lines it edits.
"""
import argparse
import pathlib
import sys

BRANCHES = r'''
proc trial_branches {label} {
  sta::worst_slack_cmd max
  set means [branch_means [clock_branches [[[ord::get_db_block] findBTerm clk] getNet]]]
  global trial_dir
  set handle [open $trial_dir/branches_$label.tsv w]
  dict for {entry mean} $means {
    puts $handle [format "%s\t%.1f" $entry $mean]
  }
  close $handle
  set values [lsort -real [dict values $means]]
  puts [format "trial: branches %s: %d, min %.1f q25 %.1f q50 %.1f q75 %.1f max %.1f ps" $label [llength $values] \
    [lindex $values 0] [quantile $values 0.25] [quantile $values 0.5] [quantile $values 0.75] [lindex $values end]]
}
'''

SLEW = r'''
set worst 0.0
set over 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
  set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
  if {$slew > 60.0} {incr over}
  if {$slew > $worst} {set worst $slew; set worst_pin [$inst getName]}
}
puts [format "trial: worst clock slew %.1f ps at %s, %d clock pins over 60 ps" $worst $worst_pin $over]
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
         "set trial_dir $build_dir/trial_$::env(TRIAL)\nfile mkdir $trial_dir\n"
         "if {[info exists ::env(TRIAL_CLUSTER)]} {set clock_cluster_size $::env(TRIAL_CLUSTER)}\n"
         "if {[info exists ::env(TRIAL_DIAMETER)]} {set clock_cluster_diameter $::env(TRIAL_DIAMETER)}\n"
         "if {[info exists ::env(TRIAL_BUFFERS)]} {set clock_buffers $::env(TRIAL_BUFFERS)}\n"
         "set trial_cts_args [expr {[info exists ::env(TRIAL_CTS_ARGS)] ? $::env(TRIAL_CTS_ARGS) : {}}]\n"
         "if {[info exists ::env(TRIAL_SHARE)]} {set trial_share $::env(TRIAL_SHARE)}\n"
         "proc trial_vt {cells} {\n"
         "  if {![info exists ::env(TRIAL_VT)]} {return $cells}\n"
         "  regsub -all {_75t_(SL|L|R)\\M} $cells _75t_$::env(TRIAL_VT)\n"
         "}\n"
         "foreach name {clock_buffers clock_root_buffer clock_macro_buffer} {set $name [trial_vt [set $name]]}"),
        ("set sized [dict create]\n",
         "set gate_sizes [trial_vt $gate_sizes]\nset sized [dict create]\n"),
        ("set gate_flop_limit 40",
         "set gate_flop_limit [expr {[info exists ::env(TRIAL_GATE_FLOPS)] ? $::env(TRIAL_GATE_FLOPS) : 40}]"),
        ("set gate_span_limit_um 36",
         "set gate_span_limit_um [expr {[info exists ::env(TRIAL_GATE_SPAN)] ? $::env(TRIAL_GATE_SPAN) : 36}]"),
        ("-repair_clock_nets -dont_use_dummy_load",
         "-repair_clock_nets -dont_use_dummy_load {*}$trial_cts_args"),
        ("stage_mark balanced\n", "stage_mark balanced\n" + BRANCHES + "trial_branches balanced\n"),
        ("set balance_share 1.0",
         "set balance_share [expr {[info exists trial_share] ? $trial_share : 1.0}]"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"clock_trial: the clock stage has {text.count(old)} copies of: {old.strip()[:60]}")
        text = text.replace(old, new)
    cut = "write_db $build_dir/4_cts_tree.odb"
    if text.count(cut) != 1:
        sys.exit("clock_trial: the clock stage does not write 4_cts_tree.odb once")
    text = text[:text.index(cut)]
    # Files the stage writes go to a folder of the trial's own, so that
    # trials can run side by side
    for written in ("$build_dir/clone", "$build_dir/scan_chains.txt"):
        if written not in text:
            sys.exit(f"clock_trial: the clock stage no longer writes {written}")
        text = text.replace(written, written.replace("$build_dir", "$trial_dir"))
    text += "estimate_parasitics -placement\ntrial_branches final\n" + SLEW + 'write_db $build_dir/trial_$::env(TRIAL).odb\nputs "trial: done"\nexit\n'
    pathlib.Path(args.out).write_text(text)
    print(f"clock_trial: wrote {args.out}")


if __name__ == "__main__":
    main()
