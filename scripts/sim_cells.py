"""Cell models for gate-level simulation."""

import glob
import os
import re
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVORS = ("R", "L", "SL")
PROJECT_CELLS = {"ICGx1_ASAP7_75t_L": os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_L.sv")}
SRAM_MODELS = sorted(glob.glob(os.path.join(ROOT, "rtl", "sram", "*.sv")))
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\n", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
NOTICE = re.compile(r"sorry: (constant selects in always_\* processes|ifnone with an edge-sensitive path)")


def kit_models():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(files) != 5:
        raise SystemExit("sim_cells: expected five RVT model files in %s, found %d" % (platform, len(files)))
    return files + [os.path.join(platform, "empty.v")]


def write_library(out_dir):
    """Write the kit's RVT models again for every flavor and return the files to compile."""
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for path in kit_models():
        with open(path) as handle:
            text = handle.read()

        # Delay the flop and latch outputs by one time step
        # With zero-delay models a flop behind a clock gate or clock buffer
        # samples its driver's new value in the same time step.
        text = FLOP_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", text)

        for flavor in FLAVORS:
            if flavor == "R":
                body = text
            else:
                body = ["`timescale 1ns/10ps\n"]
                for match in MODULE.finditer(text):
                    name = "%s_ASAP7_75t_%s" % (match.group(1), flavor)
                    if name in PROJECT_CELLS:
                        continue
                    body.append("`celldefine\n")
                    body.append(match.group(0).replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor, 1))
                    body.append("`endcelldefine\n")
                body = "".join(body)
            target = os.path.join(out_dir, "%s.%s.v" % (os.path.basename(path)[:-2], flavor))
            with open(target, "w") as handle:
                handle.write(body)
            files.append(target)
    return files + list(PROJECT_CELLS.values()) + SRAM_MODELS


def run(command, log, name):
    """Run a simulator step, echoing its lines as they come, less Icarus's known notices."""
    started = time.time()
    lines = []
    notices = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if NOTICE.search(line):
                notices += 1
            else:
                print(line, end="", flush=True)
        process.wait()
    if notices:
        print("%s: %d Icarus notices on constant selects and ifnone paths, in %s" % (name, notices, log))
    return process.returncode, lines, time.time() - started
