#!/usr/bin/env python3
"""Reset from unknown state."""

import argparse
import json
import os
import shutil
import sys

import sim_cells

ROOT = sim_cells.ROOT
TESTBENCH = os.path.join(ROOT, "tb", "mrf_reset_x_tb.sv")

# Control register whose reset the broken variant removes
BROKEN_FILE = "rtl/mrf_out_format.sv"
BROKEN_FROM = "out_port_valid <= 1'b0;"
BROKEN_TO = "out_port_valid <= out_port_valid;"


def fail(message):
    print("reset_x: FAIL: %s" % message)
    sys.exit(1)


def rtl_files(out_dir, broken):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    if not broken:
        return files

    # Copy the output formatter without the reset of the rc_valid register
    source = os.path.join(ROOT, BROKEN_FILE)
    with open(source) as handle:
        text = handle.read()
    if text.count(BROKEN_FROM) != 1:
        fail("%s does not hold exactly one '%s'" % (BROKEN_FILE, BROKEN_FROM))
    copy = os.path.join(out_dir, os.path.basename(BROKEN_FILE))
    with open(copy, "w") as handle:
        handle.write(text.replace(BROKEN_FROM, BROKEN_TO))
    print("reset_x: broken copy %s, '%s' made '%s'" % (copy, BROKEN_FROM, BROKEN_TO))
    return [copy if path == source else path for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--broken", action="store_true", help="remove the reset of rc_valid in a copy of the RTL")
    args = parser.parse_args()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)
    if args.netlist and args.broken:
        fail("--broken changes the RTL and cannot be given with --netlist")
    os.makedirs(args.out, exist_ok=True)

    # Collect the sources
    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail("no netlist %s" % args.netlist)
        sources = [args.netlist] + sim_cells.write_library(os.path.join(args.out, "cells"))
        print("reset_x: netlist %s with the kit's cell models" % args.netlist)
    else:
        sources = rtl_files(args.out, args.broken) + sim_cells.SRAM_MODELS + list(sim_cells.PROJECT_CELLS.values())
        print("reset_x: RTL of design.json%s" % (", broken copy" if args.broken else ""))

    # Compile and run
    image = os.path.join(args.out, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "mrf_reset_x_tb", TESTBENCH] + sources
    status, _, seconds = sim_cells.run(command, os.path.join(args.out, "compile.log"), "reset_x")
    if status != 0:
        fail("iverilog stopped with status %d" % status)
    print("reset_x: compiled in %.1f s" % seconds)
    status, lines, seconds = sim_cells.run(["vvp", "-n", image], os.path.join(args.out, "run.log"), "reset_x")
    print("reset_x: simulated in %.1f s" % seconds)
    if status != 0:
        fail("vvp stopped with status %d" % status)
    if "reset_x: PASS" not in lines:
        fail("an output is unknown after reset" if any(line.startswith("reset_x: FAIL") for line in lines)
             else "the simulation ended without a result")


if __name__ == "__main__":
    main()
