#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.02
MACRO_COUNTS = {"fakeregfile_128x64": 6, "fakeram7_128x64": 1, "fakeram7_64x256": 2}
NORTH_EDGE_GAP = 1.0
CLOCK_OFFSET_SHARE = 0.01
SIGNAL_LAYERS = ["M1", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
SCAN_CHAINS = 16
CHAIN_SPREAD = 3
SCAN_FLOP = re.compile(r"^SDFH")

# Port sides and pin layers
PORT_SIDES = [
    ("west", ["stub_*", "cand_*", "clk", "rst_n", "scan_en", "scan_in*", "mon_*"]),
    ("east", ["rc_*", "scan_out*"]),
    ("north", ["pt_in*"]),
    ("south", ["pt_out*"]),
]
SIDE_LAYERS = {"west": "pin_layers_horizontal", "east": "pin_layers_horizontal",
               "north": "pin_layers_vertical", "south": "pin_layers_vertical"}
PIN_LAYERS = {"pin_layers_horizontal": {"M4", "M6"}, "pin_layers_vertical": {"M5", "M7"}}

# Cells that carry no logic, by LEF class
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
EPSILON = 0.0005


class CheckError(Exception):
    pass


class Box:
    def __init__(self, values):
        self.x0, self.y0, self.x1, self.y1 = (float(value) for value in values)

    def grown(self, margin):
        return Box([self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin])

    def overlaps(self, other):
        return (self.x0 < other.x1 - EPSILON and other.x0 < self.x1 - EPSILON
                and self.y0 < other.y1 - EPSILON and other.y0 < self.y1 - EPSILON)

    def contains(self, other):
        return (self.x0 <= other.x0 + EPSILON and self.y0 <= other.y0 + EPSILON
                and self.x1 >= other.x1 - EPSILON and self.y1 >= other.y1 - EPSILON)

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    def __str__(self):
        return "(%.3f %.3f %.3f %.3f)" % (self.x0, self.y0, self.x1, self.y1)


class Facts:
    """Facts of one database, as written by floorplan_facts.tcl."""

    def __init__(self, path):
        self.settings = {}
        self.rows = []
        self.blockages = []
        self.macros = []
        self.cells = []
        self.ports = {}
        self.supply = []
        self.wire_layers = {}
        self.wired_nets = None
        self.flops = []
        self.scan_outs = []
        self.die = self.core = None
        complete = False
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").replace("\\", "").split("\t")
                try:
                    complete = self.read_line(fields) or complete
                except (ValueError, IndexError):
                    raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
        if not complete:
            raise CheckError("%s ends without its end marker, the dump was cut short" % path)
        if self.die is None or self.core is None or self.wired_nets is None:
            raise CheckError("%s has no die, core or wiring line" % path)
        for name in ("core_utilization", "aspect_ratio", "macro_halo", "signal_layers", "pin_layers_horizontal",
                     "pin_layers_vertical"):
            if name not in self.settings:
                raise CheckError("%s has no setting %s" % (path, name))

    def read_line(self, fields):
        kind = fields[0]
        if kind == "end" and len(fields) == 1:
            return True
        if kind == "database" and len(fields) == 2:
            self.database = fields[1]
        elif kind == "setting" and len(fields) == 3:
            self.settings[fields[1]] = fields[2]
        elif kind == "die" and len(fields) == 5:
            self.die = Box(fields[1:])
        elif kind == "core" and len(fields) == 5:
            self.core = Box(fields[1:])
        elif kind == "row" and len(fields) == 6:
            self.rows.append((fields[1], Box(fields[2:])))
        elif kind == "blockage" and len(fields) == 6:
            self.blockages.append((fields[1], Box(fields[2:])))
        elif kind == "macro" and len(fields) == 9:
            self.macros.append({"name": fields[1], "master": fields[2], "orient": fields[3], "status": fields[4],
                                "box": Box(fields[5:])})
        elif kind == "cell" and len(fields) == 9:
            self.cells.append({"name": fields[1], "master": fields[2], "type": fields[3], "status": fields[4],
                               "box": Box(fields[5:])})
        elif kind == "port" and len(fields) == 9:
            port = self.ports.setdefault(fields[1], {"signal": fields[2], "pins": []})
            if fields[3] != "NONE":
                port["pins"].append({"status": fields[3], "layer": fields[4], "box": Box(fields[5:])})
        elif kind == "supply" and len(fields) == 5:
            self.supply.append((fields[1], fields[2], fields[3], int(fields[4])))
        elif kind == "wired_nets" and len(fields) == 2:
            self.wired_nets = int(fields[1])
        elif kind == "wire_layer" and len(fields) == 3:
            self.wire_layers[fields[1]] = int(fields[2])
        elif kind == "flop" and len(fields) == 5:
            self.flops.append({"name": fields[1], "master": fields[2], "source_kind": fields[3],
                               "source": fields[4]})
        elif kind == "scan_out" and len(fields) == 4:
            self.scan_outs.append({"name": fields[1], "source_kind": fields[2], "source": fields[3]})
        else:
            raise ValueError(kind)
        return False


class Results:
    def __init__(self):
        self.items = []

    def add(self, item, result, detail):
        self.items.append((item, result, detail))
        print("check_floorplan: %-18s %-11s %s" % (item, result, detail), flush=True)

    def judge(self, item, problems, detail):
        if problems:
            self.add(item, "FAIL", "; ".join(problems[:8]) + (" (%d problems)" % len(problems)
                                                               if len(problems) > 8 else ""))
        else:
            self.add(item, "pass", detail)


def collect_facts(database, out, openroad, threads):
    if not os.path.exists(database):
        raise CheckError("no database %s" % database)
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, FACTS_DB=database, FACTS_OUT=out)
    command = [openroad, "-no_init", "-exit", "-threads", str(threads),
               os.path.join(ROOT, "scripts", "floorplan_facts.tcl")]
    print("check_floorplan: reading %s with floorplan_facts.tcl" % os.path.relpath(database, ROOT), flush=True)
    log = out + ".log"
    with open(log, "w") as log_handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError("cannot start %s: %s" % (openroad, error))
        for line in process.stdout:
            log_handle.write(line)
            if line.startswith("floorplan_facts:") or "Error" in line or "ERROR" in line:
                print("  " + line.rstrip(), flush=True)
        process.wait()
    if process.returncode != 0:
        raise CheckError("openroad exited with %d, log %s" % (process.returncode, log))
    return Facts(out)


def first_index(name):
    match = re.search(r"(\d+)", name)
    if not match:
        raise CheckError("no index in macro name %s" % name)
    return int(match.group(1))


def logic_cells(facts):
    return [cell for cell in facts.cells if cell["type"] not in PHYSICAL_TYPES]


def check_outline(facts, floorplan, results):
    cell_area = sum(cell["box"].width * cell["box"].height for cell in logic_cells(floorplan))
    macro_area = sum(macro["box"].width * macro["box"].height for macro in floorplan.macros)
    core_area = floorplan.core.width * floorplan.core.height
    utilization = (cell_area + macro_area) / core_area
    problems = []
    if abs(float(floorplan.settings["core_utilization"]) - UTILIZATION) > 1e-9:
        problems.append("flow setting core_utilization is %s" % floorplan.settings["core_utilization"])
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append("utilization %.4f is outside %.2f +/- %.2f" % (utilization, UTILIZATION,
                                                                       UTILIZATION_TOLERANCE))
    results.judge("utilization", problems, "%.4f at the floorplan: cells %.1f um2 and macros %.1f um2 over "
                  "core %.1f um2, target %.2f +/- %.2f" % (utilization, cell_area, macro_area, core_area,
                                                           UTILIZATION, UTILIZATION_TOLERANCE))

    ratio = facts.die.width / facts.die.height
    problems = []
    if abs(float(facts.settings["aspect_ratio"]) - ASPECT_RATIO) > 1e-9:
        problems.append("flow setting aspect_ratio is %s" % facts.settings["aspect_ratio"])
    if abs(ratio / ASPECT_RATIO - 1) > ASPECT_TOLERANCE:
        problems.append("die %.3f x %.3f um has aspect ratio %.4f" % (facts.die.width, facts.die.height, ratio))
    results.judge("aspect ratio", problems, "%.4f, die %.3f x %.3f um, target %.1f +/- %d%%"
                  % (ratio, facts.die.width, facts.die.height, ASPECT_RATIO, round(ASPECT_TOLERANCE * 100)))


def check_macros(facts, results):
    problems = []
    by_master = {}
    for macro in facts.macros:
        by_master.setdefault(macro["master"], []).append(macro)
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            problems.append("%s is %s" % (macro["name"], macro["status"]))
    for master, count in MACRO_COUNTS.items():
        found = len(by_master.get(master, []))
        if found != count:
            problems.append("%d instances of %s, expected %d" % (found, master, count))
    for master in by_master:
        if master not in MACRO_COUNTS:
            problems.append("unexpected macro master %s" % master)
    if problems:
        results.judge("macro orientation", problems, "")
        return None

    # Stub-bank wall
    banks = {first_index(macro["name"]): macro for macro in by_master["fakeregfile_128x64"]}
    if sorted(banks) != list(range(6)):
        problems.append("stub banks are numbered %s" % sorted(banks))
    else:
        west = [banks[layer] for layer in (0, 2, 4)]
        east = [banks[layer] for layer in (1, 3, 5)]
        for layer, bank in banks.items():
            wanted = "R0" if layer % 2 == 0 else "MY"
            if bank["orient"] != wanted:
                problems.append("stub bank %d is %s, expected %s" % (layer, bank["orient"], wanted))
        for column, side in ((west, "west"), (east, "east")):
            if len({round(bank["box"].x0, 3) for bank in column}) != 1:
                problems.append("the %s bank column is not aligned" % side)
        if max(bank["box"].x1 for bank in west) > min(bank["box"].x0 for bank in east) + EPSILON:
            problems.append("the even-layer banks are not west of the odd-layer banks")

    # Field table on the north edge
    field_table = by_master["fakeram7_128x64"][0]
    if field_table["orient"] != "MY":
        problems.append("field table is %s, expected MY" % field_table["orient"])
    north_gap = facts.core.y1 - field_table["box"].y1
    if north_gap > NORTH_EDGE_GAP:
        problems.append("field table is %.3f um below the north core edge" % north_gap)

    # Coefficient column
    tables = {first_index(macro["name"]): macro for macro in by_master["fakeram7_64x256"]}
    if sorted(tables) != [0, 1]:
        problems.append("coefficient tables are numbered %s" % sorted(tables))
    else:
        for index, table in tables.items():
            if table["orient"] != "MY":
                problems.append("coefficient table %d is %s, expected MY" % (index, table["orient"]))
        lower, upper = tables[0]["box"], tables[1]["box"]
        if upper.y0 < lower.y1 - EPSILON:
            problems.append("coefficient table 1 is not above table 0")
        if upper.x1 <= lower.x0 or lower.x1 <= upper.x0:
            problems.append("the coefficient tables do not share a column")
    results.judge("macro orientation", problems,
                  "banks 0, 2, 4 R0 west and 1, 3, 5 MY east, field table MY %.3f um below the north edge, "
                  "coefficient table 1 MY above table 0 MY" % north_gap)
    return banks


def check_keepouts(facts, banks, results):
    halo = float(facts.settings["macro_halo"])
    keepouts = [(macro["name"], macro["box"].grown(halo)) for macro in facts.macros]
    problems = [] if halo > 0 else ["flow setting macro_halo is %s" % facts.settings["macro_halo"]]
    for row_name, row_box in facts.rows:
        for macro_name, keepout in keepouts:
            if row_box.overlaps(keepout):
                problems.append("row %s enters the keep-out of %s" % (row_name, macro_name))
    # Cells are held to the keep-outs once they sit in rows
    # Global placement leaves cells off the rows, and legalization moves them
    # out of the keep-outs, because the rows are cut there.
    rows_at = {}
    for _, row_box in facts.rows:
        rows_at.setdefault(round(row_box.y0, 3), []).append(row_box)
    placed = [cell for cell in facts.cells if cell["status"] in PLACED]
    off_rows = [cell for cell in placed
                if not any(row.contains(cell["box"]) for row in rows_at.get(round(cell["box"].y0, 3), []))]
    if off_rows:
        cell_detail = "%d of %d placed cells not yet in rows, so only the rows are checked" % (len(off_rows),
                                                                                              len(placed))
    else:
        cell_detail = "%d placed cells clear" % len(placed)
        for cell in placed:
            for macro_name, keepout in keepouts:
                if cell["box"].overlaps(keepout):
                    problems.append("cell %s lies in the keep-out of %s" % (cell["name"], macro_name))

    # The gap between the bank columns
    gap_detail = "bank columns abut"
    if banks is not None and sorted(banks) == list(range(6)):
        west_edge = max(banks[layer]["box"].x1 for layer in (0, 2, 4))
        east_edge = min(banks[layer]["box"].x0 for layer in (1, 3, 5))
        bottom = min(bank["box"].y0 for bank in banks.values())
        top = max(bank["box"].y1 for bank in banks.values())
        if east_edge > west_edge + EPSILON:
            gap = Box([west_edge, bottom, east_edge, top])
            if not any(kind == "hard" and box.contains(gap) for kind, box in facts.blockages):
                problems.append("no hard blockage covers the gap %s between the bank columns" % gap)
            gap_detail = "the %.3f um gap between the bank columns is blocked" % gap.width
    results.judge("keep-outs", problems, "%.3f um round %d macros, %d rows clear, %s, %s"
                  % (halo, len(keepouts), len(facts.rows), cell_detail, gap_detail))


def side_of(box, die):
    sides = []
    if box.x0 <= die.x0 + EPSILON:
        sides.append("west")
    if box.x1 >= die.x1 - EPSILON:
        sides.append("east")
    if box.y0 <= die.y0 + EPSILON:
        sides.append("south")
    if box.y1 >= die.y1 - EPSILON:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def check_pins(facts, results):
    problems = []
    for name, wanted in PIN_LAYERS.items():
        setting = set(facts.settings[name].split())
        if setting != wanted:
            problems.append("flow setting %s is %s" % (name, facts.settings[name]))
    counts = {side: 0 for side, _ in PORT_SIDES}
    for name, port in sorted(facts.ports.items()):
        if port["signal"] in ("POWER", "GROUND"):
            continue
        groups = [side for side, patterns in PORT_SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(groups) != 1:
            problems.append("port %s matches %d side groups" % (name, len(groups)))
            continue
        if not port["pins"]:
            problems.append("port %s has no pin" % name)
            continue
        for pin in port["pins"]:
            side = side_of(pin["box"], facts.die)
            if pin["status"] not in PLACED:
                problems.append("port %s is %s" % (name, pin["status"]))
            elif side != groups[0]:
                problems.append("port %s is on the %s edge, expected %s" % (name, side or "no single", groups[0]))
            elif pin["layer"] not in PIN_LAYERS[SIDE_LAYERS[side]]:
                problems.append("port %s is on %s" % (name, pin["layer"]))
        counts[groups[0]] += 1
    clock = facts.ports.get("clk")
    offset = float("nan")
    if clock is None or not clock["pins"]:
        problems.append("no clk pin")
    else:
        box = clock["pins"][0]["box"]
        offset = (box.y0 + box.y1) / 2 - (facts.die.y0 + facts.die.y1) / 2
        if abs(offset) > CLOCK_OFFSET_SHARE * facts.die.height:
            problems.append("clk is %.3f um from the middle of the west edge" % offset)
    results.judge("pin sides", problems, "%s, clk %.3f um from the middle of the west edge"
                  % (", ".join("%d %s" % (counts[side], side) for side, _ in PORT_SIDES), offset))


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_layers(facts, results):
    problems = []
    if facts.settings["signal_layers"].split() != SIGNAL_LAYERS:
        problems.append("flow setting signal_layers is %s" % facts.settings["signal_layers"])
    straps = {}
    pads = 0
    for net, layer, shape, count in facts.supply:
        if shape == "FOLLOWPIN":
            if layer not in RAIL_LAYERS:
                problems.append("%s rails on %s" % (net, layer))
        elif shape == "DRCFILL":
            pads += count
        elif layer in SUPPLY_LAYERS:
            straps.setdefault(net, set()).add(layer)
        else:
            problems.append("%d %s shapes of %s on %s" % (count, shape.lower(), net, layer))
    for net in ("VDD", "VSS"):
        if straps.get(net) != SUPPLY_LAYERS:
            problems.append("%s has straps on %s" % (net, ", ".join(sorted(straps.get(net, []))) or "no layer"))
    lowest, highest = (layer_number(layer) for layer in SIGNAL_LAYERS)
    if facts.wired_nets:
        for layer in sorted(facts.wire_layers):
            number = layer_number(layer)
            if number is None or not lowest <= number <= highest:
                problems.append("signal wires on %s" % layer)
        wiring = "%d signal nets wired on %s" % (facts.wired_nets, ", ".join(sorted(facts.wire_layers)))
    else:
        wiring = "signal nets not routed yet, so only the flow setting is read"
    results.judge("routing layers", problems, "signals %s to %s, supply straps on M8 and M9, %d via-stack pads, %s"
                  % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[1], pads, wiring))


def check_scan(facts, results):
    flops = facts.flops
    if not flops:
        raise CheckError("the database lists no flops")
    plain = ["%s is %s" % (flop["name"], flop["master"]) for flop in flops if not SCAN_FLOP.match(flop["master"])]
    results.judge("scan flops", plain, "%d flops, every one an SDFH" % len(flops))

    unstitched = [flop for flop in flops
                  if flop["source_kind"] == "self" or (flop["source_kind"], flop["source"]) == ("port", "scan_en")]
    if len(unstitched) == len(flops):
        results.add("scan chains", "NOT CHECKED", "not stitched yet: every one of %d flops has its scan input on "
                    "its own output or on scan_en" % len(flops))
        return

    problems = []
    if unstitched:
        problems.append("%d flops are not stitched, %s the first" % (len(unstitched), unstitched[0]["name"]))
    successor = {}
    for flop in flops:
        if flop["source_kind"] in ("flop", "port"):
            key = (flop["source_kind"], flop["source"])
            if key in successor:
                problems.append("%s %s feeds the scan input of %s and %s" % (key[0], key[1], successor[key],
                                                                             flop["name"]))
            successor[key] = flop["name"]
        elif flop not in unstitched:
            problems.append("%s takes its scan input from %s %s" % (flop["name"], flop["source_kind"],
                                                                    flop["source"]))
    chain_ends = {(out["source_kind"], out["source"]): out["name"] for out in facts.scan_outs}
    scan_inputs = sorted((name for name in facts.ports if fnmatch.fnmatchcase(name, "scan_in*")),
                         key=first_index)
    lengths = []
    visited = set()
    for port in scan_inputs:
        node = ("port", port)
        length = 0
        while node in successor:
            name = successor[node]
            if name in visited:
                problems.append("flop %s is on two chains" % name)
                break
            visited.add(name)
            length += 1
            node = ("flop", name)
        if node not in chain_ends:
            problems.append("the chain from %s does not reach a scan_out port" % port)
        lengths.append(length)
    if len(scan_inputs) != SCAN_CHAINS:
        problems.append("%d scan_in ports, expected %d" % (len(scan_inputs), SCAN_CHAINS))
    if len(visited) != len(flops):
        problems.append("%d of %d flops are on no chain" % (len(flops) - len(visited), len(flops)))
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        problems.append("chain lengths %d to %d differ by more than %d" % (min(lengths), max(lengths),
                                                                            CHAIN_SPREAD))
    results.judge("scan chains", problems, "%d chains of %d to %d flops" % (len(lengths), min(lengths or [0]),
                                                                           max(lengths or [0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/mrf_engine/3_1_place_global.odb")
    parser.add_argument("--floorplan-db", default="build/mrf_engine/2_floorplan.odb",
                        help="database whose utilization is held to the floorplan target")
    parser.add_argument("--out", default="build/checks/floorplan")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    database = os.path.abspath(args.db)
    floorplan_database = os.path.abspath(args.floorplan_db)
    facts = collect_facts(database, os.path.join(args.out, "facts.tsv"), args.openroad, args.threads)
    if floorplan_database == database:
        floorplan = facts
    else:
        floorplan = collect_facts(floorplan_database, os.path.join(args.out, "floorplan_facts.tsv"),
                                  args.openroad, args.threads)

    results = Results()
    check_outline(facts, floorplan, results)
    banks = check_macros(facts, results)
    check_keepouts(facts, banks, results)
    check_pins(facts, results)
    check_layers(facts, results)
    check_scan(facts, results)

    failed = [item for item, result, _ in results.items if result == "FAIL"]
    unchecked = [item for item, result, _ in results.items if result == "NOT CHECKED"]
    summary = "%d items pass" % (len(results.items) - len(failed) - len(unchecked))
    if unchecked:
        summary += ", %d not checked (%s)" % (len(unchecked), ", ".join(unchecked))
    if failed:
        print("check_floorplan: FAILED: %s, %d fail (%s)" % (summary, len(failed), ", ".join(failed)))
        return 1
    print("check_floorplan: %s on %s" % (summary, os.path.relpath(database, ROOT)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("check_floorplan: FAILED: %s" % error)
        sys.exit(1)
