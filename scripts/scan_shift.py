#!/usr/bin/env python3
"""Scan shift simulation."""

import argparse
import os
import random
import re
import shutil
import sys

import sim_cells

CHAINS = 16
EXTRA_CYCLES = 64
SEED = 1

# SRAM enables by macro, as named in rtl/sram and the kit's LEFs
ENABLES = {
    "fakeram7_128x64": ["ce_in", "we_in"],
    "fakeram7_64x256": ["ce_in", "we_in"],
    "fakeregfile_128x64": ["ren_in", "wen_in"],
}
MACRO = re.compile(r"^\s*(%s)\s+(\\\S+ |\S+)\s*\(" % "|".join(ENABLES), re.M)

TESTBENCH = """// Scan shift
`timescale 1ns/1ps

module mrf_scan_shift_tb;

    localparam int CYCLES = {cycles};

    logic        clk = 1'b0;
    logic [15:0] scan_in;
    logic [15:0] scan_out;
    logic [15:0] pattern [CYCLES];
    int          enable_faults = 0;
    int          output_file;

    mrf_engine dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .stub_valid     (8'h00),
        .stub_data      (256'h0),
        .stub_sof       (1'b0),
        .stub_event     (3'h0),
        .cand_valid     (1'b0),
        .cand_data      (64'h0),
        .mon_stub_drop  (),
        .mon_link_error (),
        .pt_in          (384'h0),
        .pt_out         (),
        .rc_valid       (),
        .rc_data        (),
        .scan_out       (scan_out)
    );

    // Check an SRAM enable in the middle of a cycle
    task automatic check_enable(string name, logic value, int cycle);
        if (value !== 1'b0) begin
            if (enable_faults < 10)
                $display("scan_shift: cycle %0d: %s is %b", cycle, name, value);
            enable_faults++;
        end
    endtask

    initial begin
        $readmemh("{pattern_file}", pattern);
        output_file = $fopen("{output_file}", "w");
        scan_in = pattern[0];
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #5 clk = 1'b1;
            #5 clk = 1'b0;
            $fdisplay(output_file, "%b", scan_out);
{enable_checks}
            if (cycle + 1 < CYCLES)
                scan_in = pattern[cycle + 1];
            if ((cycle + 1) % 200 == 0) begin
                $display("scan_shift: %0d of %0d cycles", cycle + 1, CYCLES);
                $fflush();
            end
        end
        $fclose(output_file);
        $display("scan_shift: %0d SRAM enable faults", enable_faults);
        $finish;
    end

endmodule
"""


def fail(message):
    print("scan_shift: FAIL: %s" % message)
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail("%s:%d is not 'chain position instance'" % (path, number))
            chains.setdefault(int(fields[0]), []).append(int(fields[1]))
    if sorted(chains) != list(range(CHAINS)):
        fail("%s lists chains %s, expected 0 to %d" % (path, sorted(chains), CHAINS - 1))
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            fail("chain %d in %s has gaps or repeats in its positions" % (chain, path))
    return [len(chains[chain]) for chain in range(CHAINS)]


def sram_enables(netlist):
    with open(netlist) as handle:
        macros = MACRO.findall(handle.read())
    if len(macros) != 9:
        fail("%d SRAM macros in %s, expected 9" % (len(macros), netlist))

    # Check the enable names against the models and the LEFs
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    for macro, pins in ENABLES.items():
        with open(os.path.join(sim_cells.ROOT, "rtl", "sram", macro + ".sv")) as handle:
            model = handle.read()
        with open(os.path.join(lef_dir, macro + ".lef")) as handle:
            lef = handle.read()
        for pin in pins:
            if not re.search(r"\binput\s+logic\s+%s\b" % pin, model) or "PIN %s\n" % pin not in lef:
                fail("%s has no enable pin %s in its model or LEF" % (macro, pin))
    return [(instance.strip(), pin) for macro, instance in macros for pin in ENABLES[macro]]


def make_pattern(cycles, seed):
    # Walk a one, then a zero, across the chains, then random bits
    generator = random.Random(seed)
    words = []
    for cycle in range(cycles):
        if cycle < CHAINS:
            words.append(1 << cycle)
        elif cycle < 2 * CHAINS:
            words.append(0xFFFF ^ (1 << (cycle - CHAINS)))
        else:
            words.append(generator.getrandbits(CHAINS))
    return words


def measure(column, stream, limit):
    # Shortest delay and inversion at which the output repeats the input
    inverted = stream.translate(str.maketrans("01", "10"))
    for length in range(1, limit + 1):
        tail = column[length - 1:]
        for parity, source in ((0, stream), (1, inverted)):
            if tail == source[:len(tail)]:
                return length, parity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail("no file %s" % path)
    os.makedirs(args.out, exist_ok=True)

    # Read the chains and the SRAM enables
    lengths = read_chains(args.chains)
    enables = sram_enables(args.netlist)
    cycles = max(lengths) + EXTRA_CYCLES
    print("scan_shift: %s, chains of %d to %d flops, %d cycles, %d SRAM enables watched"
          % (args.netlist, min(lengths), max(lengths), cycles, len(enables)))

    # Write the pattern and the testbench
    pattern = make_pattern(cycles, args.seed)
    pattern_file = os.path.join(args.out, "pattern.hex")
    output_file = os.path.join(args.out, "scan_out.txt")
    with open(pattern_file, "w") as handle:
        handle.write("".join("%04x\n" % word for word in pattern))
    checks = "\n".join('            check_enable("%s.%s", dut.%s .%s, cycle);'
                       % (instance.lstrip("\\"), pin, instance, pin) for instance, pin in enables)
    testbench = os.path.join(args.out, "mrf_scan_shift_tb.sv")
    with open(testbench, "w") as handle:
        handle.write(TESTBENCH.replace("{cycles}", str(cycles)).replace("{pattern_file}", pattern_file)
                     .replace("{output_file}", output_file).replace("{enable_checks}", checks))

    # Compile and shift
    image = os.path.join(args.out, "scan_shift.vvp")
    sources = [testbench, args.netlist] + sim_cells.write_library(os.path.join(args.out, "cells"))
    command = ["iverilog", "-g2012", "-o", image, "-s", "mrf_scan_shift_tb"] + sources
    status, _, seconds = sim_cells.run(command, os.path.join(args.out, "compile.log"), "scan_shift")
    if status != 0:
        fail("iverilog stopped with status %d" % status)
    print("scan_shift: compiled in %.1f s" % seconds)
    status, lines, seconds = sim_cells.run(["vvp", "-n", image], os.path.join(args.out, "run.log"), "scan_shift")
    if status != 0:
        fail("vvp stopped with status %d" % status)
    print("scan_shift: shifted %d cycles in %.1f s" % (cycles, seconds))

    # Compare every chain's output with its input
    with open(output_file) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles or any(len(sample) != CHAINS for sample in samples):
        fail("%s holds %d samples, expected %d of %d bits" % (output_file, len(samples), cycles, CHAINS))
    problems = []
    if "scan_shift: 0 SRAM enable faults" not in lines:
        problems.append("an SRAM enable was not 0 in shift")
    print("scan_shift: chain  listed  measured  inverting  result")
    for chain, length in enumerate(lengths):
        column = "".join(sample[CHAINS - 1 - chain] for sample in samples)
        stream = "".join(str(word >> chain & 1) for word in pattern)
        parity = length % 2
        expected = stream[:cycles - length + 1]
        if parity:
            expected = expected.translate(str.maketrans("01", "10"))
        flushed = column[length - 1:]
        measured, measured_parity = measure(column, stream, cycles - CHAINS)
        if re.search("[xz]", flushed):
            result = "FAIL, unknown after the flush"
        elif flushed != expected:
            result = "FAIL, %d of %d bits differ" % (sum(a != b for a, b in zip(flushed, expected)), len(expected))
        else:
            result = "ok"
        if result != "ok":
            problems.append("chain %d: %s" % (chain, result))
        print("scan_shift: %5d  %6d  %8s  %9s  %s" % (chain, length, measured if measured else "none",
                                                    "-" if measured is None else "yes" if measured_parity else "no",
                                                    result))

    if problems:
        for problem in problems:
            print("scan_shift: %s" % problem)
        fail("%d of the checks above failed" % len(problems))
    print("scan_shift: PASS: %d chains shift with the listed lengths and inversions, no SRAM enable in shift"
          % CHAINS)


if __name__ == "__main__":
    main()
