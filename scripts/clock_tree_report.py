#!/usr/bin/env python3
"""Clock tree report."""

import argparse
import os
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["SS", "TT", "FF"]

# Targets
# Insertion and skew are judged at the slow corner. Port registers are judged
# at every corner, as sign-off judges them.
TARGET_CORNER = "SS"
INSERTION_PS = 300.0
SKEW_PS = 30.0
PORT_OFFSET_PS = 30.0
WORST_LISTED = 5


class ReportError(Exception):
    pass


def run_corners(args, out):
    """Start one openroad session a corner, at most --threads at once."""
    script = os.path.join(ROOT, "scripts", "clock_tree_arrivals.tcl")
    openroad = os.environ.get("OPENROAD", "openroad")
    pending = list(args.corners)
    running = []
    failures = []
    while pending or running:
        while pending and len(running) < args.threads:
            corner = pending.pop(0)
            environment = dict(os.environ, CLOCK_DB=os.path.abspath(args.db), CLOCK_CORNER=corner,
                               CLOCK_OUT=os.path.join(out, "%s.tsv" % corner))
            if args.spef:
                environment["CLOCK_SPEF"] = os.path.abspath(args.spef)
            log_path = os.path.join(out, "%s.log" % corner)
            if os.path.exists(environment["CLOCK_OUT"]):
                os.remove(environment["CLOCK_OUT"])
            print("clock_tree: %s started, log %s" % (corner, log_path), flush=True)
            log = open(log_path, "w")
            try:
                process = subprocess.Popen([openroad, "-no_init", "-exit", "-threads", "1", script],
                                           stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
            except OSError as error:
                raise ReportError("cannot run %s: %s" % (openroad, error))
            running.append((corner, process, log, log_path))
        corner, process, log, log_path = running.pop(0)
        status = process.wait()
        log.close()
        if status != 0:
            with open(log_path) as handle:
                lines = [line.rstrip() for line in handle if "clock_tree:" in line or "ERROR" in line or "Error" in line]
            failures.append("%s: openroad exited with %d: %s" % (corner, status, lines[-1] if lines else "see " + log_path))
        else:
            print("clock_tree: %s done" % corner, flush=True)
    if failures:
        raise ReportError("; ".join(failures))


def read_corner(path):
    facts = {"sinks": [], "ideal": 0, "path_skew": {}}
    complete = False
    if not os.path.exists(path):
        raise ReportError("no arrivals file %s" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind = fields[0]
                if kind == "end" and len(fields) == 1:
                    complete = True
                elif kind in ("database", "corner", "parasitics") and len(fields) == 2:
                    facts[kind] = fields[1]
                elif kind == "tree" and len(fields) == 11:
                    facts["tree"] = {fields[i]: int(fields[i + 1]) for i in range(1, 11, 2)}
                elif kind == "sink" and len(fields) == 6:
                    arrival = None if fields[5] == "unclocked" else float(fields[5])
                    facts["sinks"].append({"name": fields[1].replace("\\", ""), "pin": fields[2], "kind": fields[3],
                                           "role": fields[4], "arrival": arrival})
                elif kind == "ideal" and len(fields) == 2:
                    facts["ideal"] = int(fields[1])
                elif kind == "path_skew" and len(fields) == 3:
                    facts["path_skew"][fields[1]] = float(fields[2])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise ReportError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if not complete:
        raise ReportError("%s ends without its end marker, the session was cut short" % path)
    if "tree" not in facts or "parasitics" not in facts or set(facts["path_skew"]) != {"setup", "hold"}:
        raise ReportError("%s has no tree, parasitics or path skew lines" % path)
    return facts


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def judge(corner, facts):
    """Figures and verdicts of one corner."""
    if facts["corner"] != corner:
        raise ReportError("the arrivals file of %s holds corner %s" % (corner, facts["corner"]))
    registers = [sink for sink in facts["sinks"] if sink["kind"] == "register"]
    srams = [sink for sink in facts["sinks"] if sink["kind"] == "sram"]
    others = [sink for sink in facts["sinks"] if sink["kind"] == "other"]
    unclocked = [sink for sink in facts["sinks"] if sink["arrival"] is None]
    if unclocked:
        raise ReportError("%s: %d clock pins have no propagated arrival of the rising edge of clk, the first is %s/%s" %
                          (corner, len(unclocked), unclocked[0]["name"], unclocked[0]["pin"]))
    if facts["ideal"]:
        raise ReportError("%s: %d clock arrivals are ideal, the clock was not propagated" % (corner, facts["ideal"]))
    if not registers or not srams:
        raise ReportError("%s: the clock reaches %d registers and %d SRAM clock pins" %
                          (corner, len(registers), len(srams)))

    register_times = [sink["arrival"] for sink in registers]
    low, mean, high = spread(register_times)
    ports = [sink for sink in registers if sink["role"] in ("input", "output")]
    for sink in ports:
        sink["offset"] = sink["arrival"] - mean
    ports.sort(key=lambda sink: -abs(sink["offset"]))
    result = {
        "corner": corner,
        "parasitics": facts["parasitics"],
        "tree": facts["tree"],
        "registers": (len(registers),) + (low, mean, high),
        "srams": (len(srams),) + spread([sink["arrival"] for sink in srams]),
        "skew": high - low,
        "path_skew": facts["path_skew"],
        "ports": ports,
        "port_offset": abs(ports[0]["offset"]) if ports else None,
        "others": others,
        "verdicts": [],
    }

    # Judge the targets
    if corner == TARGET_CORNER:
        result["verdicts"].append(("insertion delay at most %.0f ps" % INSERTION_PS, "%.1f ps" % high,
                                   high <= INSERTION_PS))
        result["verdicts"].append(("register skew at most %.0f ps" % SKEW_PS, "%.1f ps" % (high - low),
                                   high - low <= SKEW_PS))
    if not ports:
        raise ReportError("%s: no port register found" % corner)
    result["verdicts"].append(("port registers within %.0f ps of the mean" % PORT_OFFSET_PS,
                               "%.1f ps (%s)" % (result["port_offset"], ports[0]["name"]),
                               result["port_offset"] <= PORT_OFFSET_PS))
    return result


def format_report(args, results):
    lines = ["Clock tree of %s" % os.path.relpath(os.path.abspath(args.db), ROOT),
             "Parasitics: %s" % results[0]["parasitics"],
             "Arrivals are the late arrival of the rising edge of clk, with the SDC's derates, in ps.", ""]
    lines.append("%-6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" %
                 ("corner", "reg min", "reg mean", "reg max", "skew", "sram min", "sram mean", "sram max",
                  "setup", "hold", "port"))
    for result in results:
        _, low, mean, high = result["registers"]
        _, sram_low, sram_mean, sram_high = result["srams"]
        lines.append("%-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" %
                     (result["corner"], low, mean, high, result["skew"], sram_low, sram_mean, sram_high,
                      result["path_skew"]["setup"], result["path_skew"]["hold"], result["port_offset"]))
    lines.append("Skew is max minus min over the registers, setup and hold the worst skew between launch and")
    lines.append("capture of a timed path, and port the largest distance of a port register from the mean.")
    first = results[0]
    lines.append("")
    lines.append("%d registers, %d SRAM clock pins and %d port registers on a tree of %d buffers, %d clock gates"
                 % (first["registers"][0], first["srams"][0], len(first["ports"]), first["tree"]["buffers"],
                    first["tree"]["gates"]))
    lines.append("%d levels, %d dummy loads, largest fanout %d" % (first["tree"]["levels"], first["tree"]["dummy_loads"],
                                                                   first["tree"]["largest_fanout"]))
    if first["others"]:
        lines.append("The clock also reaches %d other inputs, such as %s/%s" %
                     (len(first["others"]), first["others"][0]["name"], first["others"][0]["pin"]))
    for result in results:
        lines.append("")
        lines.append("Port registers furthest from the mean at %s:" % result["corner"])
        for sink in result["ports"][:WORST_LISTED]:
            lines.append("  %+7.1f ps  %-6s %s" % (sink["offset"], sink["role"], sink["name"]))
    lines.append("")
    failed = False
    for result in results:
        for target, figure, passed in result["verdicts"]:
            lines.append("%-4s %-44s %s  %s" % (result["corner"], target, "PASS" if passed else "FAIL", figure))
            failed = failed or not passed
    return lines, failed


def write_ports(path, results):
    with open(path, "w") as handle:
        handle.write("corner\tregister\trole\tarrival_ps\toffset_ps\n")
        for result in results:
            for sink in sorted(result["ports"], key=lambda sink: sink["name"]):
                handle.write("%s\t%s\t%s\t%.1f\t%+.1f\n" % (result["corner"], sink["name"], sink["role"],
                                                           sink["arrival"], sink["offset"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--out", default="build/checks/clock")
    parser.add_argument("--threads", type=int, default=3, help="openroad sessions at once, one thread each")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    report = os.path.join(out, "clock_tree.txt")
    if os.path.exists(report):
        os.remove(report)
    try:
        if not os.path.exists(args.db):
            raise ReportError("no database %s" % args.db)
        if args.spef and not os.path.exists(args.spef):
            raise ReportError("no parasitics file %s" % args.spef)
        if TARGET_CORNER not in args.corners:
            raise ReportError("the targets are judged at %s, which is not among the corners" % TARGET_CORNER)
        run_corners(args, out)
        facts = {corner: read_corner(os.path.join(out, "%s.tsv" % corner)) for corner in args.corners}

        # Stop on a missing tree before judging arrivals
        missing = [corner for corner in args.corners if facts[corner]["tree"]["buffers"] == 0]
        if missing:
            tree = facts[missing[0]]["tree"]
            raise ReportError("the clock tree is missing in %s: no buffer between clk and its %d sinks, which "
                              "hang on %d clock gates with a largest fanout of %d, so its clocks are still ideal"
                              % (args.db, len(facts[missing[0]]["sinks"]), tree["gates"], tree["largest_fanout"]))
        results = [judge(corner, facts[corner]) for corner in args.corners]
    except ReportError as error:
        print("clock_tree: FAILED: %s" % error)
        with open(report, "w") as handle:
            handle.write("clock_tree: FAILED: %s\n" % error)
        return 1

    lines, failed = format_report(args, results)
    lines.append("clock_tree: %s" % ("FAILED" if failed else "passed"))
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_ports(os.path.join(out, "port_registers.tsv"), results)
    print("\n".join(lines))
    print("clock_tree: wrote %s" % report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
