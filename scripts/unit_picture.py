#!/usr/bin/env python3
"""Unit picture of the placed block."""

import argparse
import base64
import collections
import os
import re
import struct
import sys
import zlib

import numpy

# Units in data-flow order
UNITS = [
    ("u_link_rx", "link receiver", "#4e79a7"),
    ("u_config_regs", "configuration registers", "#9c755f"),
    ("u_field_table", "field table", "#edc948"),
    ("u_extrap", "extrapolation", "#f28e2b"),
    ("u_road", "stub writer, banks and scoring", "#59a14f"),
    ("u_context_delay", "candidate context", "#b07aa1"),
    ("u_refit_chain", "refit passes", "#e15759"),
    ("u_out_format", "output formatter", "#76b7b2"),
    ("u_passthru", "pass-through bus", "#ff9da7"),
    ("u_reset_tree", "reset distribution", "#2f4b7c"),
]
BUFFERS = ("buffers", "buffers and clock tree", "#c4c4c4")
CLASSES = UNITS + [BUFFERS]
CLASS_INDEX = {name: index for index, (name, _, _) in enumerate(CLASSES)}
UNIT_PREFIX = re.compile(r"^(u_[a-z0-9_]+)\.")

# Top-level registers by unit
# Flattening names the output register of a unit after the top-level wire it
# drives, so the unit prefix is lost. The wires are the unit outputs in mrf_engine.sv.
UNIT_WIRES = {
    "u_reset_tree": ["rst_link_n", "rst_writer_n", "rst_road_n", "rst_refit_n", "rst_output_n"],
    "u_link_rx": ["mon_link_error", "link_decode_valid", "link_decode_event", "link_decode_eta",
                  "link_decode_track", "link_decode_phi0", "link_decode_curv", "link_decode_z0",
                  "ftable_write", "ftable_write_address", "ftable_write_data", "config_write",
                  "config_write_address", "config_write_data", "coef_write", "coef_write_address",
                  "coef_write_data"],
    "u_config_regs": ["phi_window", "z_window", "config_refit_threshold", "config_min_hits", "edge_window"],
    "u_extrap": ["extrap_predict_valid", "extrap_predict_event", "extrap_predict_phi", "extrap_predict_z",
                 "extrap_predict_bin", "extrap_predict_eta", "extrap_predict_track", "extrap_predict_phi0",
                 "extrap_predict_curv", "extrap_predict_z0", "extrap_predict_k"],
    "u_road": ["mon_stub_drop", "score_mask_valid", "score_mask_no_data", "score_mask_hits",
               "score_mask_residual"],
    "u_context_delay": ["refit_k", "refit_threshold", "refit_min_hits", "format_event", "format_eta",
                        "format_track", "format_phi0", "format_curv", "format_z0"],
    "u_refit_chain": ["refit_valid", "refit_fit_mask", "refit_dphi0", "refit_dcurv", "refit_qmax",
                      "refit_no_data", "refit_hit_mask"],
    "u_out_format": ["rc_valid", "rc_data"],
    "u_passthru": ["pt_out"],
}
WIRE_UNITS = {wire: unit for unit, wires in UNIT_WIRES.items() for wire in wires}
TOP_REGISTER = re.compile(r"^(?P<wire>[a-z][a-z0-9_]*?)(\[\d+\])*_reg(_clone\d+)?(_inv\d*)?$")

# Cells added by the flow
# Port, repair, hold and clock tree buffers carry no unit in their names.
BUFFER_NAMES = re.compile(
    r"^(input\d+|output\d+|hold\d+|place\d+|rebuffer\d+|load_slew\d+|wire\d+|split\d*"
    r"|clkbuf_.*|clock_delay_\d+|clock_port_buffer\d*|port_clock_(delay|tap)_\d+|delaybuf_\d+_.*|macro_fanout_\d+"
    r"|macro_clock_\d+|scan_out_buffer_\d+)$")
ANONYMOUS = re.compile(r"^_\d+_$")
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Macro labels
MACRO_LABELS = [
    (re.compile(r"^u_field_table\.u_sram\.u_macro$"), "field table"),
    (re.compile(r"^u_refit_chain\.table(?P<number>\d+)\.u_sram\.u_macro$"), "coef table {number}"),
    (re.compile(r"^u_road\.layer_road\[(?P<number>\d+)\]\.u_bank\.u_sram\.u_macro$"), "stub bank {number}"),
]
MACRO_LEFS = ["fakeram7_128x64.lef", "fakeram7_64x256.lef", "fakeregfile_128x64.lef"]
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_SRAM_1x_220121a.lef"]
TURNED = {"E", "W", "FE", "FW"}

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*);$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class PictureError(Exception):
    pass


def report(text):
    print("unit_picture: " + text, flush=True)


def read_lef(path, masters):
    """Add the size, class and output pins of every macro in a LEF file."""
    if not os.path.exists(path):
        raise PictureError("missing LEF %s" % path)
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^MACRO\s+(\S+)\s*$", line)
            if match:
                master = {"size": None, "class": "", "outputs": set()}
                masters[match.group(1)] = master
                pin = None
                continue
            if master is None:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4 and master["size"] is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = words[1].rstrip(";")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None


def def_statements(lines, section, start_line):
    """Yield (line number, statement) of a DEF section up to its END line."""
    parts = []
    skipping = False
    first = number = start_line
    for number, line in lines:
        text = line.strip()
        if text == "END " + section:
            if parts or skipping:
                raise PictureError("line %d: unfinished %s statement" % (first, section))
            return
        if not parts and not skipping:
            first = number

        # Keep a net up to its first option, because routing runs to hundreds of lines per net
        if not skipping:
            head, plus, _ = text.partition("+") if section == "NETS" else (text, "", "")
            parts.append(head)
            skipping = bool(plus)
        if text.endswith(";"):
            statement = " ".join(parts).strip()
            if not skipping:
                statement = statement[:-1].rstrip()
            yield first, statement + " ;"
            parts = []
            skipping = False
    raise PictureError("line %d: the DEF ends inside %s" % (number, section))


def read_def(path, masters):
    """Read the die, placed components and signal nets of a DEF file."""
    if not os.path.exists(path):
        raise PictureError("missing DEF %s" % path)
    die = None
    scale = None
    components = []
    nets = []
    declared = {}
    with open(path) as handle:
        lines = enumerate(handle, start=1)
        number = 0
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise PictureError("line %d: DIEAREA is not a rectangle" % number)
                die = points
            elif words[0] == "COMPONENTS" and len(words) == 3:
                declared["COMPONENTS"] = int(words[1])
                report("reading components from line %d" % number)
                for first, statement in def_statements(lines, "COMPONENTS", number):
                    match = COMPONENT.match(statement)
                    placement = PLACEMENT.search(statement)
                    if not match or not placement:
                        raise PictureError("line %d: cannot read the component: %s" % (first, statement[:120]))
                    name, master = match.group(1).replace("\\", ""), match.group(2)
                    x, y = int(placement.group(2)), int(placement.group(3))
                    components.append((name, master, x, y, placement.group(4)))
                if len(components) != declared["COMPONENTS"]:
                    raise PictureError("%d components read, the DEF declares %d"
                                       % (len(components), declared["COMPONENTS"]))
            elif words[0] == "NETS" and len(words) == 3:
                declared["NETS"] = int(words[1])
                report("reading nets from line %d" % number)
                for first, statement in def_statements(lines, "NETS", number):
                    if not statement.startswith("-"):
                        raise PictureError("line %d: cannot read the net: %s" % (first, statement[:120]))
                    pins = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(statement)
                            if instance != "PIN"]
                    nets.append(pins)
                if len(nets) != declared["NETS"]:
                    raise PictureError("%d nets read, the DEF declares %d" % (len(nets), declared["NETS"]))
        if number == 0:
            raise PictureError("empty DEF %s" % path)
    for item, missing in (("UNITS", scale is None), ("DIEAREA", die is None),
                          ("COMPONENTS", "COMPONENTS" not in declared), ("NETS", "NETS" not in declared)):
        if missing:
            raise PictureError("no %s in %s" % (item, path))
    for name, master, _, _, _ in components:
        if master not in masters:
            raise PictureError("no LEF for %s of %s" % (master, name))
    names = {name for name, _, _, _, _ in components}
    for pins in nets:
        for instance, pin in pins:
            if instance not in names:
                raise PictureError("a net reaches %s/%s, which is not a component" % (instance, pin))
    return die, scale, components, nets


def named_class(name):
    """Return the class of a cell by its name, None for an anonymous cell."""
    prefix = UNIT_PREFIX.match(name)
    if prefix:
        if prefix.group(1) not in CLASS_INDEX:
            raise PictureError("%s is in no known unit (%s)" % (name, prefix.group(1)))
        return prefix.group(1)
    if BUFFER_NAMES.match(name):
        return "buffers"
    register = TOP_REGISTER.match(name)
    if register and register.group("wire") in WIRE_UNITS:
        return WIRE_UNITS[register.group("wire")]
    if ANONYMOUS.match(name):
        return None
    raise PictureError("cannot place %s in a unit or the buffers" % name)


def infer_units(cells, known, nets, masters):
    """Give every cell without a unit of its own the unit of the logic it drives or is driven by."""
    index = {name: position for position, (name, _) in enumerate(cells)}
    sinks = [[] for _ in cells]
    drivers = [[] for _ in cells]
    for pins in nets:
        source = []
        loads = []
        for instance, pin in pins:
            position = index.get(instance)
            if position is None:
                continue
            if pin in masters[cells[position][1]]["outputs"]:
                source.append(position)
            else:
                loads.append(position)
        for driver in source:
            sinks[driver].extend(loads)
            for load in loads:
                drivers[load].append(driver)

    # Vote level by level, so each cell hears only from cells settled before it
    unit = list(known)
    for direction, neighbours, backward in (("fanout", sinks, drivers), ("fanin", drivers, sinks)):
        frontier = [position for position, value in enumerate(unit) if value is not None]
        levels = 0
        while frontier:
            candidates = sorted({other for position in frontier for other in backward[position]
                                 if unit[other] is None})
            votes = {}
            for candidate in candidates:
                count = collections.Counter(unit[other] for other in neighbours[candidate] if unit[other] is not None)
                votes[candidate] = min(count, key=lambda name: (-count[name], CLASS_INDEX[name]))
            for candidate, name in votes.items():
                unit[candidate] = name
            frontier = candidates
            levels += bool(candidates)
        report("%s vote took %d levels, %d cells left" % (direction, levels, unit.count(None)))
    return unit


def write_png(pixels, palette):
    """Return a palette PNG of a 2-D array of palette indices."""
    height, width = pixels.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = pixels

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(int(colour[i:i + 2], 16) for i in (1, 3, 5)) for colour in palette)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
            + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def rasterize(cells, classes, die, scale, bin_um):
    """Return the class with the most cell area in every bin, -1 where no cell is."""
    left, bottom, right, top = (value / scale for value in die)
    columns = int(numpy.ceil((right - left) / bin_um))
    rows = int(numpy.ceil((top - bottom) / bin_um))
    area = numpy.zeros((len(CLASSES), rows, columns))
    for (x0, y0, x1, y1), name in zip(cells, classes):
        row_first = max(int((y0 - bottom) // bin_um), 0)
        row_last = min(int((y1 - bottom) // bin_um), rows - 1)
        column_first = max(int((x0 - left) // bin_um), 0)
        column_last = min(int((x1 - left) // bin_um), columns - 1)
        for row in range(row_first, row_last + 1):
            height = min(y1, bottom + (row + 1) * bin_um) - max(y0, bottom + row * bin_um)
            if height <= 0:
                continue
            for column in range(column_first, column_last + 1):
                width = min(x1, left + (column + 1) * bin_um) - max(x0, left + column * bin_um)
                if width > 0:
                    area[CLASS_INDEX[name], row, column] += width * height
    winner = numpy.argmax(area, axis=0)
    winner[area.sum(axis=0) <= 0] = -1
    return winner, area.sum(axis=(1, 2))


def text_width(text, size):
    return 0.58 * size * len(text)


def escape(text):
    return text.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")


def macro_label(name):
    for pattern, template in MACRO_LABELS:
        match = pattern.match(name)
        if match:
            return template.format(**match.groupdict())
    raise PictureError("no label for the macro %s" % name)


def write_svg(path, winner, shares, macros, die, scale, width_px):
    """Write the raster, the macro outlines and labels and the legend as one SVG."""
    left, bottom, right, top = (value / scale for value in die)
    pixel = width_px / (right - left)
    height_px = (top - bottom) * pixel
    margin = 10
    legend_width = 250
    font = "DejaVu Sans, Arial, Helvetica, sans-serif"

    # Encode the raster, white for empty bins
    palette = [colour for _, _, colour in CLASSES] + ["#ffffff"]
    pixels = numpy.where(winner < 0, len(CLASSES), winner).astype(numpy.uint8)[::-1]

    # Repeat every bin to about its size on screen, so that viewers that smooth a scaled image keep the edges sharp
    repeat = max(1, int(round(width_px / winner.shape[1])))
    pixels = numpy.repeat(numpy.repeat(pixels, repeat, axis=0), repeat, axis=1)
    png = write_png(pixels, palette)
    image = base64.b64encode(png).decode("ascii")

    # Place the picture
    total_width = margin + width_px + 2 * margin + legend_width
    shown = [index for index in range(len(CLASSES)) if shares[index] > 0]
    legend_height = 34 * len(shown) + 70
    total_height = 2 * margin + max(height_px, legend_height)
    lines = [
        '<svg xmlns="http://www.w3.org/2000/svg" xmlns:xlink="http://www.w3.org/1999/xlink" '
        'width="%d" height="%d" viewBox="0 0 %d %d" font-family="%s">'
        % (total_width, total_height, total_width, total_height, font),
        '<rect width="100%" height="100%" fill="#ffffff"/>',
        '<image x="%d" y="%d" width="%.1f" height="%.1f" preserveAspectRatio="none" '
        'image-rendering="optimizeSpeed" style="image-rendering:pixelated" xlink:href="data:image/png;base64,%s"/>'
        % (margin, margin, width_px, height_px, image),
        '<rect x="%d" y="%d" width="%.1f" height="%.1f" fill="none" stroke="#000000" stroke-width="1"/>'
        % (margin, margin, width_px, height_px),
    ]

    # Draw macros and their labels
    for name, (x0, y0, x1, y1) in macros:
        x = margin + (x0 - left) * pixel
        y = margin + (top - y1) * pixel
        width = (x1 - x0) * pixel
        height = (y1 - y0) * pixel
        lines.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#ffffff" fill-opacity="0.85" '
                     'stroke="#222222" stroke-width="1.5"/>' % (x, y, width, height))
        label = macro_label(name)
        centre_x = x + width / 2
        centre_y = y + height / 2
        size = 12
        while size > 10 and text_width(label, size) > width - 6:
            size -= 1
        turn = ""
        if text_width(label, size) > width - 6 and height > width:
            size = 12
            while size > 7 and text_width(label, size) > height - 6:
                size -= 1
            turn = ' transform="rotate(-90 %.1f %.1f)"' % (centre_x, centre_y)
        lines.append('<text x="%.1f" y="%.1f" font-size="%d" text-anchor="middle" dominant-baseline="central" '
                     'fill="#111111"%s>%s</text>' % (centre_x, centre_y, size, turn, escape(label)))

    # Draw the legend
    legend_x = margin + width_px + 2 * margin
    total_area = shares.sum()
    y = margin + 14
    lines.append('<text x="%.1f" y="%.1f" font-size="13" font-weight="bold">Units by cell area</text>'
                 % (legend_x, y))
    y += 14
    for index in shown:
        name, description, colour = CLASSES[index]
        lines.append('<rect x="%.1f" y="%.1f" width="18" height="18" fill="%s" stroke="#555555" stroke-width="0.5"/>'
                     % (legend_x, y, colour))
        lines.append('<text x="%.1f" y="%.1f" font-size="12">%s</text>' % (legend_x + 26, y + 9, escape(description)))
        share = 100.0 * shares[index] / total_area
        detail = "%s, %s" % (name if name != "buffers" else "no unit",
                             "%.1f%%" % share if share >= 0.1 else "under 0.1%")
        lines.append('<text x="%.1f" y="%.1f" font-size="10" fill="#555555">%s</text>'
                     % (legend_x + 26, y + 22, escape(detail)))
        y += 34

    # Draw a scale bar of 50 um
    y += 10
    bar = 50.0 * pixel
    lines.append('<rect x="%.1f" y="%.1f" width="%.1f" height="4" fill="#000000"/>' % (legend_x, y, bar))
    lines.append('<text x="%.1f" y="%.1f" font-size="11">50 um</text>' % (legend_x, y + 20))
    lines.append("</svg>")

    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=1.08, help="bin edge in um, four cell rows by default")
    parser.add_argument("--width", type=int, default=960, help="die width in pixels")
    parser.add_argument("--lef-dir", default=None)
    args = parser.parse_args()

    try:
        # Read cell and macro abstracts
        lef_dir = args.lef_dir
        if lef_dir is None:
            if "FLOW_HOME" not in os.environ:
                raise PictureError("FLOW_HOME is not set and no --lef-dir is given")
            lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        masters = {}
        for name in CELL_LEFS + MACRO_LEFS:
            read_lef(os.path.join(lef_dir, name), masters)
        report("read %d masters from %s" % (len(masters), lef_dir))

        # Read the placed design
        report("reading %s" % args.def_file)
        die, scale, components, nets = read_def(args.def_file, masters)
        report("die %.2f x %.2f um, %d components, %d nets"
               % ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale, len(components), len(nets)))

        # Sort cells into units
        cells = []
        boxes = []
        macros = []
        skipped = 0
        for name, master, x, y, orientation in components:
            if PHYSICAL_MASTERS.match(master):
                skipped += 1
                continue
            width, height = masters[master]["size"]
            if orientation in TURNED:
                width, height = height, width
            box = (x / scale, y / scale, x / scale + width, y / scale + height)
            if masters[master]["class"] == "BLOCK":
                macros.append((name, box))
            cells.append((name, master))
            boxes.append(box)
        report("%d cells and %d macros, %d filler, tap and decap cells skipped"
               % (len(cells) - len(macros), len(macros), skipped))
        known = [named_class(name) for name, _ in cells]
        report("%d cells named by unit or buffer, %d without a name to go by"
               % (len(known) - known.count(None), known.count(None)))

        # Follow the nets for cells without a name to go by
        # Buffers take part in the vote but keep their own class.
        inferred = infer_units(cells, [None if name == "buffers" else name for name in known], nets, masters)
        classes = []
        for position, name in enumerate(known):
            if name is None:
                name = inferred[position]
            if name is None:
                raise PictureError("%s drives and is driven by no cell with a unit" % cells[position][0])
            classes.append(name)
        counts = collections.Counter(classes[position] for position in range(len(cells))
                                     if masters[cells[position][1]]["class"] != "BLOCK")
        for name, _, _ in CLASSES:
            report("  %-16s %6d cells" % (name, counts[name]))

        # Rasterize the standard cells
        standard = [position for position in range(len(cells)) if masters[cells[position][1]]["class"] != "BLOCK"]
        winner, shares = rasterize([boxes[position] for position in standard],
                                   [classes[position] for position in standard], die, scale, args.bin)
        report("raster %d x %d bins of %.2f um" % (winner.shape[1], winner.shape[0], args.bin))

        # Write the picture
        png_size = write_svg(args.out, winner, shares, macros, die, scale, args.width)
        report("wrote %s (%d bytes, raster %d bytes)" % (args.out, os.path.getsize(args.out), png_size))
    except PictureError as error:
        print("unit_picture: FAILED: %s" % error, file=sys.stderr, flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
