#!/usr/bin/env python3
"""Bump map for static IR drop."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Bump grid
BUMP_PITCH = 50.0
RAIL_OFFSET = 25.0
PAD_SIZE = 16.0
POINT_OFFSETS = [-6.0, -3.0, 0.0, 3.0, 6.0]
STRAP_LAYER = "M9"
STRAP_WIDTH = 1.6
RAILS = ["VDD", "VSS"]
STEP = 0.01

# Macro groups that must each have a bump of both rails over them
GROUPS = [("stub-bank wall", "fakeregfile_128x64"), ("coefficient column", "fakeram7_64x256")]


class MapError(Exception):
    pass


def read_layout(path):
    """Die, core, macro boxes and M9 straps of one database, in um."""
    import odb

    if not os.path.exists(path):
        raise MapError("no database %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise MapError("%s holds no block" % path)
    block = chip.getBlock()
    dbu = float(block.getDbUnitsPerMicron())

    def box_um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    layout = {"die": box_um(block.getDieArea()), "core": box_um(block.getCoreArea()), "macros": [],
              "straps": {rail: {} for rail in RAILS}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            layout["macros"].append((inst.getName(), master.getName(), box_um(inst.getBBox())))

    # Collect the vertical strap segments of each rail by centre line
    # pdngen also leaves short narrow M9 pieces near the field table, which
    # are no straps and are skipped by their width.
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            raise MapError("%s has no net %s" % (path, rail))
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != STRAP_LAYER:
                    continue
                x0, y0, x1, y1 = box_um(wire)
                if y1 - y0 <= x1 - x0 or abs((x1 - x0) - STRAP_WIDTH) > 0.001:
                    continue
                centre = round((x0 + x1) / 2, 3)
                layout["straps"][rail].setdefault(centre, []).append((x0, y0, x1, y1))
        if not layout["straps"][rail]:
            raise MapError("%s has no %s strap on %s" % (path, rail, STRAP_LAYER))
    return layout


def group_box(layout, master):
    boxes = [box for _, name, box in layout["macros"] if name == master]
    if not boxes:
        raise MapError("no %s macro in the database" % master)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def column_margin(x0, low, high):
    """Smallest distance from a pad edge to the span's edges, for the best bump column."""
    half = PAD_SIZE / 2
    best = None
    first = x0 + BUMP_PITCH * int((low - x0) // BUMP_PITCH) - BUMP_PITCH
    x = first
    while x <= high + BUMP_PITCH:
        margin = min(x - half - low, high - x - half)
        best = margin if best is None else max(best, margin)
        x += BUMP_PITCH
    return best


def choose_columns(groups):
    """Column origin that puts a whole pad over every group with the largest margin."""
    best_origin, best_margin = None, None
    for index in range(int(BUMP_PITCH / STEP)):
        origin = index * STEP
        margin = min(column_margin(origin, box[0], box[2]) for _, box in groups)
        if best_margin is None or margin > best_margin + 1e-9:
            best_origin, best_margin = origin, margin
    if best_margin < 0:
        raise MapError("no %.0f um bump column puts a whole pad over both the %s and the %s (best margin %.2f um)"
                       % (BUMP_PITCH, groups[0][0], groups[1][0], best_margin))
    return best_origin, best_margin


def bump_grid(layout, groups):
    """Bumps whose pad centre lies over the core, VDD rows 25 um below VSS rows."""
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    core_x0, core_y0, core_x1, core_y1 = layout["core"]
    origin, margin = choose_columns(groups)
    print("power_sources: bump columns at %.2f + %.0f k um, pad %.2f um inside the wall and column" %
          (origin, BUMP_PITCH, margin))

    # Centre a VDD and a VSS row on the middle of the core
    middle = (core_y0 + core_y1) / 2
    bumps = []
    for rail, start in (("VDD", middle - RAIL_OFFSET / 2), ("VSS", middle + RAIL_OFFSET / 2)):
        y = start - BUMP_PITCH * int((start - core_y0) // BUMP_PITCH)
        while y <= core_y1:
            x = origin
            while x <= core_x1:
                if x >= core_x0 and y >= core_y0:
                    bumps.append({"rail": rail, "x": x, "y": y})
                x += BUMP_PITCH
            y += BUMP_PITCH
    return bumps


def bump_points(layout, bump):
    """Points on the rail's straps wholly under the pad, at a few heights inside it."""
    half = PAD_SIZE / 2
    points = []
    for centre, segments in sorted(layout["straps"][bump["rail"]].items()):
        if centre - STRAP_WIDTH / 2 < bump["x"] - half or centre + STRAP_WIDTH / 2 > bump["x"] + half:
            continue
        for offset in POINT_OFFSETS:
            y = bump["y"] + offset
            if any(y0 <= y <= y1 for _, y0, _, y1 in segments):
                points.append((centre, round(y, 3)))
    return points


def over(bump, box):
    half = PAD_SIZE / 2
    return (box[0] <= bump["x"] - half and bump["x"] + half <= box[2]
            and box[1] <= bump["y"] - half and bump["y"] + half <= box[3])


def write_map(database, bumps, groups):
    lines = ["# Generated by scripts/power_sources.py from %s, do not edit" % database,
             "# Bumps over the block, each rail on a %.0f um pitch, a %.0f um pad each. A bump feeds the" %
             (BUMP_PITCH, PAD_SIZE),
             "# signoff IR drop analysis at points on its rail's M9 straps under the pad.",
             "", "[power]"]
    for rail in RAILS:
        lines.append("sources.%s = [" % rail)
        for bump in [bump for bump in bumps if bump["rail"] == rail]:
            names = [name for name, box in groups if over(bump, box)]
            lines.append("  # %s bump at %.2f %.2f%s" % (rail, bump["x"], bump["y"],
                                                          ", over the " + " and ".join(names) if names else ""))
            lines.append("  " + ", ".join('["%s", %.3f, %.3f]' % (STRAP_LAYER, x, y) for x, y in bump["points"]) + ",")
        lines.append("]")
    text = "\n".join(lines) + "\n"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/mrf_engine/2_floorplan.odb")
    parser.add_argument("--out", default="signoff/mrf_engine.sources.toml")
    parser.add_argument("--check", action="store_true", help="fail when --out differs from the database's map")
    args = parser.parse_args()

    # Read the database inside openroad
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = os.environ.get("OPENROAD", "openroad")
        command = [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            return subprocess.call(command)
        except OSError as error:
            print("power_sources: FAILED: cannot run %s: %s" % (openroad, error))
            return 1

    try:
        print("power_sources: reading %s" % args.db)
        layout = read_layout(args.db)
        print("power_sources: die %.2f x %.2f um, %d VDD and %d VSS straps on %s" %
              (layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1],
               len(layout["straps"]["VDD"]), len(layout["straps"]["VSS"]), STRAP_LAYER))
        groups = [(name, group_box(layout, master)) for name, master in GROUPS]
        for name, box in groups:
            print("power_sources: %s at x %.2f to %.2f, y %.2f to %.2f um" % (name, box[0], box[2], box[1], box[3]))

        bumps = bump_grid(layout, groups)
        for bump in bumps:
            bump["points"] = bump_points(layout, bump)
        empty = [bump for bump in bumps if not bump["points"]]
        for bump in empty:
            print("power_sources: %s bump at %.2f %.2f has no whole strap of its rail under the pad, left out" %
                  (bump["rail"], bump["x"], bump["y"]))
        bumps = [bump for bump in bumps if bump["points"]]

        # Check that both rails reach the wall and the column
        for name, box in groups:
            for rail in RAILS:
                if not any(bump["rail"] == rail and over(bump, box) for bump in bumps):
                    raise MapError("no %s pad lies wholly over the %s" % (rail, name))

        for rail in RAILS:
            mine = [bump for bump in bumps if bump["rail"] == rail]
            counts = sorted(set(len(bump["points"]) for bump in mine))
            print("power_sources: %s %d bumps, %s points each, %d points" %
                  (rail, len(mine), " or ".join(str(count) for count in counts),
                   sum(len(bump["points"]) for bump in mine)))
            for bump in mine:
                names = [name for name, box in groups if over(bump, box)]
                print("power_sources:   %s %7.2f %7.2f  %2d points  %s" %
                      (rail, bump["x"], bump["y"], len(bump["points"]), ", ".join(names)))
        text = write_map(os.path.relpath(os.path.abspath(args.db), ROOT), bumps, groups)
    except MapError as error:
        print("power_sources: FAILED: %s" % error)
        return 1

    if args.check:
        if not os.path.exists(args.out):
            print("power_sources: FAILED: no map %s" % args.out)
            return 1
        with open(args.out) as handle:
            if handle.read() != text:
                print("power_sources: FAILED: %s differs from the map of %s, run make power-sources" %
                      (args.out, args.db))
                return 1
        print("power_sources: %s matches the database" % args.out)
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    print("power_sources: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
