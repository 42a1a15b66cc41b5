#!/usr/bin/env python3
"""Clock tree diagnosis summary"""

import argparse
import collections
import csv
import os
import statistics
import struct
import sys
import zlib


def read_table(path):
    if not os.path.exists(path):
        sys.exit("clock_diagnosis: FAILED: missing " + path)
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("clock_diagnosis: FAILED: empty " + path)
    return rows


def spread(values):
    values = sorted(values)
    return "min %.1f  median %.1f  mean %.1f  max %.1f" % (
        values[0], statistics.median(values), statistics.mean(values), values[-1])


def summarize_tree(sinks, cells, lines):
    flops = [row for row in sinks if row["master"].startswith(("DFF", "SDF"))]
    arrivals = [float(row["arrival_ps"]) for row in flops]
    lines.append("Flop clock pins: %d, arrival %s ps, skew %.1f ps"
                 % (len(flops), spread(arrivals), max(arrivals) - min(arrivals)))
    macros = [row for row in sinks if not row["master"].startswith(("DFF", "SDF"))]
    if macros:
        lines.append("Macro clock pins: %d, arrival %s ps"
                     % (len(macros), spread([float(row["arrival_ps"]) for row in macros])))

    # Split the insertion at the gates
    gated = [row for row in flops if row["gate"] != "none"]
    free = [row for row in flops if row["gate"] == "none"]
    if gated:
        lines.append("Gated flops: %d. Root to gate %.1f ps, gate %.1f ps, gate to flop %.1f ps (means)" % (
            len(gated),
            statistics.mean(float(row["gate_clk_ps"]) for row in gated),
            statistics.mean(float(row["gate_gclk_ps"]) - float(row["gate_clk_ps"]) for row in gated),
            statistics.mean(float(row["arrival_ps"]) - float(row["gate_gclk_ps"]) for row in gated)))
    if free:
        lines.append("Ungated flops: %d, root to flop %s ps" % (len(free), spread([float(row["arrival_ps"]) for row in free])))
    lines.append("Tree cells from the port to a flop: %s" % spread([int(row["depth"]) for row in flops]))

    # Describe the branches
    branches = collections.defaultdict(list)
    for row in flops:
        branches[row["gate"]].append(row)
    sizes = [len(rows) for name, rows in branches.items() if name != "none"]
    spans = []
    means = []
    inner = []
    for name, rows in branches.items():
        if name == "none":
            continue
        xs = [float(row["x_um"]) for row in rows]
        ys = [float(row["y_um"]) for row in rows]
        spans.append(max(xs) - min(xs) + max(ys) - min(ys))
        values = [float(row["arrival_ps"]) for row in rows]
        means.append(statistics.mean(values))
        inner.append(max(values) - min(values))
    lines.append("Clock gates with flops: %d" % len(sizes))
    lines.append("  flops per gate: %s" % spread(sizes))
    lines.append("  span of a gate's flops (half perimeter, um): %s" % spread(spans))
    lines.append("  mean arrival of a gate's flops (ps): %s" % spread(means))
    lines.append("  skew inside one gate's flops (ps): %s" % spread(inner))
    masters = collections.Counter(row["master"] for row in cells)
    lines.append("Tree cells by master: " + ", ".join("%s %d" % item for item in sorted(masters.items())))

    # List the largest branches
    lines.append("")
    lines.append("%-45s %6s %8s %8s %8s %8s %8s" % ("gate", "flops", "span_um", "clk_ps", "gclk_ps", "mean_ps", "skew_ps"))
    largest = sorted((item for item in branches.items() if item[0] != "none"), key=lambda item: -len(item[1]))
    for name, rows in largest[:15]:
        xs = [float(row["x_um"]) for row in rows]
        ys = [float(row["y_um"]) for row in rows]
        values = [float(row["arrival_ps"]) for row in rows]
        lines.append("%-45s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" % (
            name[:45], len(rows), max(xs) - min(xs) + max(ys) - min(ys), float(rows[0]["gate_clk_ps"]),
            float(rows[0]["gate_gclk_ps"]), statistics.mean(values), max(values) - min(values)))


def summarize_hold(buffers, pairs, lines):
    classes = collections.Counter(row["class"] for row in buffers)
    lines.append("Hold buffers: %d" % len(buffers))
    for name, count in classes.most_common():
        lines.append("  %-12s %6d" % (name, count))
    lines.append("Protected pins by where the launch and capture clock paths part (worst hold path):")
    groups = collections.defaultdict(list)
    for row in pairs:
        groups[(row["class"], row["parting"])].append(row)
    lines.append("  %-12s %-12s %6s %12s %12s %12s" % ("pin", "parting", "pins", "skew_ps", "apart_ps", "slack_ps"))
    for (kind, parting), rows in sorted(groups.items()):
        if parting == "port":
            lines.append("  %-12s %-12s %6d" % (kind, parting, len(rows)))
            continue
        skew = statistics.mean(float(row["capture_ps"]) - float(row["launch_ps"]) for row in rows)
        apart = statistics.mean(float(row["capture_ps"]) + float(row["launch_ps"]) - 2 * float(row["common_ps"])
                                for row in rows)
        slack = statistics.mean(float(row["slack_ps"]) for row in rows)
        lines.append("  %-12s %-12s %6d %12.1f %12.1f %12.1f" % (kind, parting, len(rows), skew, apart, slack))


# Minimal PNG writer
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_tree(sinks, cells, path, die_um, scale):
    width = int(die_um[0] * scale) + 1
    height = int(die_um[1] * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def put(x_um, y_um, color, size=1):
        x = int(x_um * scale)
        y = height - 1 - int(y_um * scale)
        for dx in range(-size + 1, size):
            for dy in range(-size + 1, size):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    index = ((y + dy) * width + x + dx) * 3
                    pixels[index:index + 3] = bytes(color)

    def line(a, b, color):
        steps = int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) * scale) + 1
        for step in range(steps + 1):
            t = step / steps
            put(a[0] + (b[0] - a[0]) * t, a[1] + (b[1] - a[1]) * t, color)

    # Draw the tree from each cell to its parent, under the flops
    where = {row["cell"]: (float(row["x_um"]), float(row["y_um"])) for row in cells}
    for row in cells:
        if row["parent"] in where:
            line(where[row["parent"]], where[row["cell"]], (190, 190, 190))
    # Colour each gate's flops
    palette = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 240, 240),
               (240, 50, 230), (210, 245, 60), (0, 128, 128), (170, 110, 40), (128, 0, 0), (128, 128, 0),
               (0, 0, 128), (255, 215, 0)]
    gates = sorted({row["gate"] for row in sinks if row["gate"] != "none"})
    colors = {name: palette[index % len(palette)] for index, name in enumerate(gates)}
    for row in sinks:
        color = colors.get(row["gate"], (120, 120, 120))
        put(float(row["x_um"]), float(row["y_um"]), color, 2)

    for row in cells:
        if row["master"].startswith("ICG"):
            put(float(row["x_um"]), float(row["y_um"]), (0, 0, 0), 3)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="diagnosis folder at the slow corner")
    parser.add_argument("--hold", required=True, help="diagnosis folder at the fast corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--die", default="213.84,142.56")
    args = parser.parse_args()

    print("clock_diagnosis: reading %s and %s" % (args.tree, args.hold))
    sinks = read_table(os.path.join(args.tree, "sinks.tsv"))
    cells = read_table(os.path.join(args.tree, "tree_cells.tsv"))
    buffers = read_table(os.path.join(args.hold, "hold_buffers.tsv"))
    pairs = read_table(os.path.join(args.hold, "hold_pairs.tsv"))
    lines = ["Clock tree at %s" % os.path.basename(os.path.normpath(args.tree)), ""]
    summarize_tree(sinks, cells, lines)
    lines += ["", "Hold at %s" % os.path.basename(os.path.normpath(args.hold))]
    summarize_hold(buffers, pairs, lines)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.picture:
        die = [float(value) for value in args.die.split(",")]
        draw_tree(sinks, cells, args.picture, die, 4.0)
        print("clock_diagnosis: wrote " + args.picture)


if __name__ == "__main__":
    main()
