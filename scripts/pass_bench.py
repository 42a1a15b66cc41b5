#!/usr/bin/env python3
"""The engine's testbench at a pass count other than the default.

Sign-off's bench runs the engine as design.json builds it (two passes) and
overrides no parameter, so the RTL that only three or four passes elaborate
(the third and fourth refit passes, their context delay and the shared
coefficient tables' guard) is simulated here. The vectors come from
tests/gen_cases.py at the same pass count, written into the output folder,
and the runs are those of design.json's bench, each built and judged as
sign-off's bench judges it: a run passes when the testbench's last line is
BENCH PASS.

--broken compiles a copy of the RTL with the reset condition of the
four-pass valid chain in the context delay inverted, which the bench must
fail.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

import sim_cells

ROOT = sim_cells.ROOT
TESTBENCH = os.path.join(ROOT, "tb", "mrf_engine_tb.sv")
GENERATOR = os.path.join(ROOT, "tests", "gen_cases.py")
RUN_SECONDS = 120

# Fault of the broken variant: the four-pass valid chain of the context delay
# held in reset while rst_n is high
BROKEN_FILE = "rtl/mrf_context_delay.sv"
BROKEN_BLOCK = "begin : four_passes"
BROKEN_FROM = "if (!rst_n) begin"
BROKEN_TO = "if (!(!rst_n)) begin"


def fail(message):
    print("pass_bench: FAIL: %s" % message, flush=True)
    sys.exit(1)


def broken_copy(out_dir):
    source = os.path.join(ROOT, BROKEN_FILE)
    with open(source) as handle:
        text = handle.read()
    block = text.find(BROKEN_BLOCK)
    if block < 0 or text.count(BROKEN_BLOCK) != 1:
        fail("%s does not hold exactly one '%s'" % (BROKEN_FILE, BROKEN_BLOCK))
    at = text.find(BROKEN_FROM, block)
    if at < 0:
        fail("%s holds no '%s' after '%s'" % (BROKEN_FILE, BROKEN_FROM, BROKEN_BLOCK))
    copy = os.path.join(out_dir, os.path.basename(BROKEN_FILE))
    with open(copy, "w") as handle:
        handle.write(text[:at] + BROKEN_TO + text[at + len(BROKEN_FROM):])
    line = text.count("\n", 0, at) + 1
    print("pass_bench: broken copy %s, line %d '%s' made '%s'" % (copy, line, BROKEN_FROM, BROKEN_TO))
    return source, copy


def run_step(command, log, timeout=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                       timeout=timeout)
            status = completed.returncode
        except subprocess.TimeoutExpired:
            status = None
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    return status, lines, time.time() - started


def judge(lines):
    """Sign-off's rule: the testbench's last line is BENCH PASS, with no BENCH FAIL or $error before it."""
    own = [line for line in lines if not line.startswith("- ")]
    if any(line.startswith("BENCH FAIL") or "%Error" in line for line in own):
        return False
    return bool(own) and own[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--passes", type=int, required=True, choices=(2, 3, 4))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8, help="compile jobs")
    parser.add_argument("--broken", action="store_true",
                        help="invert the reset condition of the four-pass valid chain in a copy of the RTL")
    args = parser.parse_args()
    if args.broken and args.passes != 4:
        fail("--broken changes code that only four passes elaborate")
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if bench["files"] != ["tb/mrf_engine_tb.sv"]:
        fail("design.json's bench is not tb/mrf_engine_tb.sv alone: %s" % bench["files"])
    period_ns = design["clocks"][0]["period_ns"]

    # Vectors of the same pass count
    cases = os.path.join(out, "cases")
    status, lines, seconds = run_step([sys.executable, GENERATOR, "--passes", str(args.passes), "--out", cases],
                                      os.path.join(out, "cases.log"))
    if status != 0:
        fail("tests/gen_cases.py stopped with status %s (%s)" % (status, os.path.join(out, "cases.log")))
    print("pass_bench: %s, %.1f s" % (lines[0] if lines else "no generator output", seconds), flush=True)
    expected = "N_PASSES = %d (--passes)" % args.passes
    if not lines or not lines[0].startswith(expected):
        fail("the generator did not report '%s'" % expected)

    # Sources
    files = [os.path.join(ROOT, name) for name in design["files"]]
    if args.broken:
        source, copy = broken_copy(out)
        if source not in files:
            fail("%s is not in design.json's files" % BROKEN_FILE)
        files = [copy if path == source else path for path in files]
    if not sim_cells.SRAM_MODELS:
        fail("no SRAM model in rtl/sram")

    # Build as sign-off's bench does, with the pass count defined for the testbench
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(args.jobs), "--top-module", bench["top"], "-DMRF_N_PASSES=%d" % args.passes,
               "--Mdir", objects, "-o", "bench", TESTBENCH] + files
    command += sim_cells.SRAM_MODELS + list(sim_cells.PROJECT_CELLS.values())
    status, lines, seconds = run_step(command, os.path.join(out, "compile.log"))
    if status != 0:
        fail("verilator stopped with status %s (%s)" % (status, os.path.join(out, "compile.log")))
    print("pass_bench: compiled at N_PASSES = %d in %.1f s" % (args.passes, seconds), flush=True)

    # Run every plusargs entry of design.json's bench
    failed = []
    for entry in bench["plusargs"]:
        name = ",".join(argument.lstrip("+") for argument in entry.split())
        log = os.path.join(out, re.sub(r"[^\w,=.-]", "_", name) + ".log")
        command = [os.path.join(objects, "bench")] + entry.split() + ["+cases=%s" % cases,
                                                                       "+period_ns=%s" % period_ns]
        status, lines, seconds = run_step(command, log, timeout=RUN_SECONDS)
        checked = [line for line in lines if re.match(r"run \S+: \d+ cycles, \d+ refined candidates checked, ",
                                                      line)]
        mismatches = [line for line in lines if line.startswith("mismatch ")]
        verdict = status == 0 and judge(lines)
        print("pass_bench: %s %s in %.1f s%s" % (
            name, "passes" if verdict else "FAILS", seconds,
            "" if status is not None else ", stopped after %d s" % RUN_SECONDS), flush=True)
        for line in checked + mismatches[:3] + [line for line in lines if line.startswith("BENCH FAIL")]:
            print("  " + line)
        if not verdict:
            failed.append(name)

    runs = len(bench["plusargs"])
    if failed:
        fail("%d of %d runs fail at N_PASSES = %d: %s" % (len(failed), runs, args.passes, ", ".join(failed)))
    print("pass_bench: PASS, %d of %d runs at N_PASSES = %d" % (runs, runs, args.passes))


if __name__ == "__main__":
    main()
