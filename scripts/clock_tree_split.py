"""Summarize a clock tree diagnosis folder: mean arrivals of gated and ungated flops, gate pins and skew.

Reads sinks.tsv and tree_cells.tsv written by scripts/clock_tree_diagnosis.tcl
(runs/r25_clock_trials.rst). Fails when a file or column is missing or no flop is found.
"""
import collections
import csv
import statistics
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_tree_split.py DIAG_OUT")
    folder = sys.argv[1]
    with open(f"{folder}/sinks.tsv") as handle:
        sinks = list(csv.DictReader(handle, delimiter="\t"))
    with open(f"{folder}/tree_cells.tsv") as handle:
        cells = list(csv.DictReader(handle, delimiter="\t"))
    flops = [s for s in sinks if s["master"].startswith(("DFF", "SDF"))]
    gated = [s for s in flops if s["gate"] != "none"]
    ungated = [s for s in flops if s["gate"] == "none"]
    if not gated or not ungated:
        sys.exit("clock_tree_split: no gated or no ungated flops found")

    def mean(key, rows):
        return statistics.mean(float(r[key]) for r in rows)

    arrivals = [float(s["arrival_ps"]) for s in flops]
    print(f"{folder}: flops mean {statistics.mean(arrivals):.1f} min {min(arrivals):.1f} "
          f"max {max(arrivals):.1f} skew {max(arrivals) - min(arrivals):.1f}")
    print(f"  gated {len(gated)}: gate clock pin {mean('gate_clk_ps', gated):.1f}, gate output "
          f"{mean('gate_gclk_ps', gated):.1f}, flops {mean('arrival_ps', gated):.1f}")
    print(f"  ungated {len(ungated)}: flops {mean('arrival_ps', ungated):.1f}")
    print("  tree cells by master:", dict(collections.Counter(c["master"] for c in cells)))


if __name__ == "__main__":
    main()
