#!/usr/bin/env python3
"""Hand-off timing summary."""

import argparse
import bisect
import os
import re
import sys

DESIGN = "mrf_engine"
CLOCK_PORT = "clk"

# Inputs without a functional arc
# scan_en is held low by case analysis in the functional mode, which also
# leaves the scan inputs unread.
NO_ARC_PORTS = ("scan_en", "scan_in")


class SummaryError(Exception):
    pass


def bus(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def read_liberty(path):
    """Pins of the one cell of a timing model, with their arcs."""
    if not os.path.exists(path):
        raise SummaryError("no timing model %s" % path)
    pins = {}
    comment = None
    stack = []
    pin = arc = table = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text:
                continue
            opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            simple = re.match(r'^(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;?$', text)
            complex_attribute = re.match(r'^(\w+)\s*\((.*)\)\s*;$', text)
            if opened:
                kind, name = opened.groups()
                stack.append(kind)
                if kind == "pin" and stack[:-1] in (["library", "cell"], ["library", "cell", "bus"]):
                    pin = pins.setdefault(name, {"direction": None, "arcs": []})
                elif kind == "timing" and pin is not None:
                    arc = {"related_pin": None, "type": None, "tables": {}}
                    pin["arcs"].append(arc)
                elif arc is not None and kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    table = arc["tables"].setdefault(kind, {"index": None, "values": None})
            elif text == "}":
                if not stack:
                    raise SummaryError("%s:%d: unmatched brace" % (path, number))
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    arc = None
                elif kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    table = None
            elif simple:
                key, value = simple.groups()
                value = value.strip('"')
                if key == "comment" and stack == ["library"]:
                    comment = value
                elif arc is not None and key == "related_pin":
                    arc["related_pin"] = value
                elif arc is not None and key == "timing_type":
                    arc["type"] = value
                elif pin is not None and arc is None and key == "direction":
                    pin["direction"] = value
            elif complex_attribute:
                key, value = complex_attribute.groups()
                if table is not None and key == "index_1":
                    table["index"] = numbers(value)
                elif table is not None and key == "values":
                    table["values"] = numbers(value)
            else:
                raise SummaryError("%s:%d: unparsed line: %s" % (path, number, text))
    if stack:
        raise SummaryError("%s ends inside a %s group" % (path, stack[-1]))
    if not pins:
        raise SummaryError("%s holds no pin" % path)
    return pins, comment


def at_load(table, load):
    """A table's value at one load, by linear interpolation."""
    values = table["values"]
    index = table["index"]
    if values is None:
        raise SummaryError("a table without values")
    if index is None or len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise SummaryError("a table of %d values on %d loads" % (len(values), len(index)))
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def arc_values(pin, kind, tables, load=0.0):
    found = []
    for arc in pin["arcs"]:
        if arc["type"] != kind:
            continue
        if arc["related_pin"] not in (CLOCK_PORT, None) or (arc["related_pin"] is None and "clock_tree" not in kind):
            raise SummaryError("a %s arc related to %s" % (kind, arc["related_pin"]))
        for name in tables:
            if name in arc["tables"]:
                found.append(at_load(arc["tables"][name], load))
    return found


def read_clock(path):
    facts = {}
    complete = False
    if not os.path.exists(path):
        raise SummaryError("no clock facts %s" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                complete = True
            elif len(fields) == 2 and fields[0] == "corner":
                facts["corner"] = fields[1]
            elif len(fields) == 2 and re.match(r"^[a-z_]+$", fields[0]):
                try:
                    facts[fields[0]] = float(fields[1])
                except ValueError:
                    raise SummaryError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
            else:
                raise SummaryError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    needed = ("corner", "registers", "mean_insertion_ps", "late_min_ps", "late_max_ps", "skew_ps")
    if not complete or any(key not in facts for key in needed):
        raise SummaryError("%s is incomplete" % path)
    return facts


def read_sdc(path):
    """Period, maximum port delays by bus, and output loads."""
    if not os.path.exists(path):
        raise SummaryError("no constraints %s" % path)
    with open(path) as handle:
        text = handle.read()
    period = re.search(r"create_clock -name clk -period ([0-9.]+)", text)
    if not period:
        raise SummaryError("%s creates no clock clk" % path)
    delays = {"input": {}, "output": {}}
    loads = {}
    for line in text.splitlines():
        delay = re.match(r"^set_(input|output)_delay ([0-9.]+) .*-max .*\[get_ports \{([^}]+)\}\]$", line)
        load = re.match(r"^set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]$", line)
        if delay:
            side, value, port = delay.groups()
            name = bus(port)
            delays[side][name] = max(delays[side].get(name, 0.0), float(value))
        elif load:
            loads[bus(load.group(2))] = float(load.group(1))
    if not delays["input"] or not delays["output"]:
        raise SummaryError("%s sets no maximum input or output delay" % path)
    return float(period.group(1)), delays, loads


def corner_rows(pins, delays, loads, period, mean):
    """Worst figures of every bus against the clk pin, in ps."""
    rows = []
    for side in ("input", "output"):
        for name in sorted(delays[side]):
            members = [pins[pin] for pin in pins if bus(pin) == name]
            if not members:
                raise SummaryError("the model has no pin of %s" % name)
            if side == "input":
                setup = [value for pin in members for value in arc_values(pin, "setup_rising", ("rise_constraint", "fall_constraint"))]
                hold = [value for pin in members for value in arc_values(pin, "hold_rising", ("rise_constraint", "fall_constraint"))]
                if not setup or not hold:
                    if name.startswith(NO_ARC_PORTS):
                        rows.append((name, side, len(members), delays[side][name], None))
                        continue
                    raise SummaryError("the model has no setup or hold arc on %s" % name)
                latest = period - max(setup)
                budget = mean + delays[side][name]
                rows.append((name, side, len(members), delays[side][name],
                             {"worst": max(setup), "after_clk": latest, "budget": budget, "margin": latest - budget,
                              "hold": max(hold), "hold_margin": mean - max(hold)}))
            else:
                load = loads.get(name)
                if load is None:
                    raise SummaryError("the constraints set no load on %s" % name)
                late = [value for pin in members for value in arc_values(pin, "rising_edge", ("cell_rise", "cell_fall"), load)]
                if not late:
                    raise SummaryError("the model has no clock-to-output arc on %s" % name)
                budget = mean + period - delays[side][name]
                rows.append((name, side, len(members), delays[side][name],
                             {"worst": max(late), "after_clk": max(late), "budget": budget, "margin": budget - max(late),
                              "hold": min(late), "hold_margin": min(late) - mean, "load": load}))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the timing models and clock facts")
    parser.add_argument("--sdc", required=True, help="functional constraints as handed off")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    period, delays, loads = read_sdc(args.sdc)
    print("handoff_summary: period %.1f ps, %d input and %d output buses in %s" %
          (period, len(delays["input"]), len(delays["output"]), args.sdc), flush=True)
    lines = ["Timing of %s against its clk pin" % DESIGN, ""]
    lines.append("Times are in ps from the edge at the clk pin, from the timing models at each corner without OCV")
    lines.append("derates or clock uncertainty. The mean insertion is the mean clock arrival at the registers,")
    lines.append("midway between early and late, from which the block's own port budgets count. Skew is the")
    lines.append("latest less the earliest late arrival at a register.")
    lines.append("")
    lines.append("%-6s %9s %9s %9s %9s %9s %9s %9s" % ("corner", "mean ins", "earliest", "latest", "skew",
                                                      "model min", "model max", "registers"))
    details = []
    for corner in args.corners:
        pins, comment = read_liberty(os.path.join(args.views, "%s_%s.lib" % (DESIGN, corner)))
        clock = read_clock(os.path.join(args.views, "%s_%s.clock.tsv" % (DESIGN, corner)))
        if clock["corner"] != corner:
            raise SummaryError("the clock facts of %s hold corner %s" % (corner, clock["corner"]))
        if CLOCK_PORT not in pins:
            raise SummaryError("the model of %s has no pin %s" % (corner, CLOCK_PORT))
        if not comment or "mean clock insertion" not in comment:
            raise SummaryError("the model of %s does not state the insertion delay" % corner)
        tree_min = arc_values(pins[CLOCK_PORT], "min_clock_tree_path", ("cell_rise", "cell_fall"))
        tree_max = arc_values(pins[CLOCK_PORT], "max_clock_tree_path", ("cell_rise", "cell_fall"))
        if not tree_min or not tree_max:
            raise SummaryError("the model of %s has no clock tree path on %s" % (corner, CLOCK_PORT))
        mean = clock["mean_insertion_ps"]
        lines.append("%-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9d" %
                     (corner, mean, clock["late_min_ps"], clock["late_max_ps"], clock["skew_ps"], min(tree_min),
                      max(tree_max), clock["registers"]))
        rows = corner_rows(pins, delays, loads, period, mean)
        worst_input = min((row for row in rows if row[1] == "input" and row[4]), key=lambda row: row[4]["margin"])
        worst_output = min((row for row in rows if row[1] == "output"), key=lambda row: row[4]["margin"])
        print("handoff_summary: %s mean insertion %.1f ps, worst input %s %+.1f ps, worst output %s %+.1f ps" %
              (corner, mean, worst_input[0], worst_input[4]["margin"], worst_output[0], worst_output[4]["margin"]),
              flush=True)
        details.append((corner, mean, rows))
    lines.append("")
    lines.append("Model min and max are the clock tree path arcs of the clk pin. Every figure below is the worst bit")
    lines.append("of the bus. An input must arrive no later than 'latest' after the clk edge, while the block's")
    lines.append("budget lets it arrive at 'budget' (mean insertion plus the input delay); it must hold until 'hold'.")
    lines.append("An output is valid 'latest' after the clk edge at its load, and the budget asks for it by the mean")
    lines.append("insertion plus the period less the output delay. Its 'hold' is the shortest clock-to-output arc of")
    lines.append("the bus, against the mean insertion. The models hold late arcs only, so an output can change")
    lines.append("earlier than that.")
    for corner, mean, rows in details:
        lines.append("")
        lines.append("%s, mean insertion %.1f ps" % (corner, mean))
        lines.append("%-15s %-6s %5s %8s %8s %8s %8s %8s %8s" % ("bus", "dir", "bits", "delay", "latest", "budget",
                                                                "margin", "hold", "margin"))
        for name, side, bits, delay, figures in rows:
            if figures is None:
                lines.append("%-15s %-6s %5d %8.1f %s" % (name, side, bits, delay, "no arc, held by scan_en = 0"))
                continue
            lines.append("%-15s %-6s %5d %8.1f %8.1f %8.1f %+8.1f %8.1f %+8.1f" %
                         (name, side, bits, delay, figures["after_clk"], figures["budget"], figures["margin"],
                          figures["hold"], figures["hold_margin"]))
    with open(args.out + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".partial", args.out)
    print("handoff_summary: wrote %s" % args.out, flush=True)


if __name__ == "__main__":
    try:
        main()
    except SummaryError as error:
        print("handoff_summary: FAILED: %s" % error, flush=True)
        sys.exit(1)
