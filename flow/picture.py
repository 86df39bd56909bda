# Layout picture by unit

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_stream_in", 0x1f77b4),
    ("u_linebuf", 0x17becf),
    ("u_edge", 0x8c564b),
    ("u_edgebuf", 0xbcbd22),
    ("u_hsearch", 0xff7f0e),
    ("u_vsearch", 0xd62728),
    ("u_area", 0x9467bd),
    ("u_blend", 0x2ca02c),
    ("u_stream_out", 0xe377c2),
    ("u_ctrl", 0x7f7f00),
    ("u_regs", 0x393b79),
    ("u_cdc", 0x00a087),
    ("u_l2_pipe", 0x000000),
    ("top level", 0xf0b000),
]
FILL = "fill and tap"
OTHER = "clock, scan, repair"
NEUTRAL = [(FILL, 0xe4e4e4), (OTHER, 0x9a9a9a)]
MACRO_COLOR = 0x303030
CROSSING_COLOR = 0xc4d4ee
TEXT_COLOR = 0x202020

MACRO_LABELS = [
    (re.compile(r"^u_linebuf\.g_bank\[(\d+)\]"), "bank {}"),
    (re.compile(r"^u_edgebuf\.g_macro\[(\d+)\]"), "record {}"),
    (re.compile(r"^u_vsearch\.u_runtable\.g_macro\[(\d+)\]"), "run\ntable {}"),
]

CLOCK_NAME = re.compile(r"^(clkbuf_|clock_delay_|macro_clock_root)")
SCAN_NAME = re.compile(r"^scan_(in|out)")
REPAIR_NAME = re.compile(r"^(hold|rebuffer|load_slew|max_length|input|output|remap)\d+$")
ANONYMOUS_NAME = re.compile(r"^_\d+_$")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Nets wider than this are clocks, resets and enables, which say nothing
# about the unit of a cell.
MAX_PROPAGATION_DEGREE = 40


def log(message):
    print(f"picture: {message}", flush=True)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and words[1] == "BLOCK" and macro is not None:
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    die = None
    components = []
    nets = []
    crossing_wires = []
    unplaced = 0
    component_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection_re = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    path_re = re.compile(r"^\s*(\S+)(.*)")
    point_re = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif stripped.startswith("COMPONENTS"):
                    section = "components"
                elif stripped.startswith("NETS"):
                    section = "nets"
                continue

            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = component_re.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((unescape(name), master, int(x), int(y), orient))
                elif stripped.startswith("- "):
                    unplaced += 1
                continue

            # Gather each net's statement, then split connections from wiring
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head, _, wiring = text.partition(" + ")
            members = [(unescape(cell), pin) for cell, pin in connection_re.findall(head)]
            nets.append(members)
            if not is_crossing_net(members):
                continue
            for segment in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER)\b", wiring):
                match = path_re.search(segment)
                if not match or match.group(1) != "M6" or "RECT" in match.group(2):
                    continue
                points = point_re.findall(match.group(2))
                if len(points) != 2:
                    continue
                (x0, y0), (x1, y1) = points
                x0, y0 = int(x0), int(y0)
                crossing_wires.append((x0, y0, x0 if x1 == "*" else int(x1), y0 if y1 == "*" else int(y1)))

    if units is None or die is None:
        sys.exit(f"picture: {path} has no UNITS or DIEAREA")
    if not components:
        sys.exit(f"picture: {path} has no placed components")
    return units, die, components, unplaced, nets, crossing_wires


def is_crossing_net(members):
    if not members:
        return False
    stages = {cell.split(".")[1].split("[")[0] for cell, pin in members if cell.startswith("u_l2_pipe.")}
    return {"stage_1", "stage_2"} <= stages


def classify(name, master):
    if PHYSICAL_MASTER.match(master):
        return "physical", None
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)[./]", name)
    if match:
        head = match.group(1)
        known = [unit for unit, color in UNITS]
        return "unit", head if head in known else "top level"
    if ANONYMOUS_NAME.match(name):
        return "logic", None
    if CLOCK_NAME.match(name) or SCAN_NAME.match(name) or REPAIR_NAME.match(name):
        return "neutral", None
    return "unit", "top level"


def propagate(names, kinds, labels, nets):
    # Link each logic or neutral cell to the cells on its narrow nets
    index = {name: position for position, name in enumerate(names)}
    neighbours = defaultdict(list)
    for members in nets:
        cells = sorted({index[cell] for cell, pin in members if cell in index and kinds[index[cell]] != "physical"})
        if len(cells) < 2 or len(cells) > MAX_PROPAGATION_DEGREE:
            continue
        for cell in cells:
            if kinds[cell] in ("logic", "neutral"):
                neighbours[cell].extend(other for other in cells if other != cell)

    # Give each cell the commonest unit among its labelled neighbours,
    # nearest ring first
    frontier = {cell for cell in neighbours if labels[cell] is None
                and any(labels[other] is not None for other in neighbours[cell])}
    rounds = 0
    while frontier:
        rounds += 1
        assigned = {}
        for cell in frontier:
            votes = Counter(labels[other] for other in neighbours[cell] if labels[other] is not None)
            if votes:
                best = max(votes.values())
                assigned[cell] = min(unit for unit, count in votes.items() if count == best)
        for cell, unit in assigned.items():
            labels[cell] = unit
        frontier = set()
        for cell in assigned:
            for other in neighbours[cell]:
                if labels[other] is None and other in neighbours:
                    frontier.add(other)
    return rounds


def main():
    parser = argparse.ArgumentParser(description="Draw the routed block with its cells colored by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--note", default="", help="run named under the picture")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    start = time.time()

    # Read the cell sizes and the placed design
    sizes, blocks = read_lef_sizes(args.lef)
    log(f"{len(sizes)} cell and macro sizes from {len(args.lef)} LEF files")
    units, die, components, unplaced, nets, crossing_wires = read_def(args.def_file)
    log(f"{len(components)} placed components, {unplaced} unplaced, {len(nets)} nets, {len(crossing_wires)} M6 crossing wires "
        f"in {args.def_file} ({time.time() - start:.1f} s)")
    missing = sorted({master for name, master, x, y, orient in components if master not in sizes})
    if missing:
        sys.exit("picture: no LEF size for " + " ".join(missing[:10]))

    # Sort the cells into units, then give the unnamed logic the unit of
    # its neighbours
    names = [name for name, master, x, y, orient in components]
    kinds = []
    labels = []
    for name, master, x, y, orient in components:
        kind, unit = classify(name, master)
        kinds.append(kind)
        labels.append(unit)
    named = Counter(label for label in labels if label is not None)
    rounds = propagate(names, kinds, labels, nets)
    unassigned = sum(1 for kind, label in zip(kinds, labels) if kind == "logic" and label is None)
    log(f"{sum(named.values())} cells named by unit, {kinds.count('logic') - unassigned} unnamed cells "
        f"assigned by connectivity in {rounds} rounds, {unassigned} left grey")
    if sum(named.values()) == 0:
        sys.exit("picture: no instance name carries a unit")

    # Draw the cells into one layer a color
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layer_of = {}
    legend = UNITS + NEUTRAL
    for number, (label, color) in enumerate(legend, start=1):
        layer_of[label] = layout.layer(number, 0)
    macro_layer = layout.layer(100, 0)
    crossing_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    die_layer = layout.layer(103, 0)

    macro_count = 0
    drawn = Counter()
    for (name, master, x, y, orient), kind, label in zip(components, kinds, labels):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            text = name
            for pattern, template in MACRO_LABELS:
                match = pattern.match(name)
                if match:
                    text = template.format(match.group(1))
            label_text = db.Text(text, db.Trans(box.center().to_v()))
            label_text.halign = db.HAlign.HAlignCenter
            label_text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label_text)
            macro_count += 1
            continue
        if kind == "physical":
            group = FILL
        elif kind == "neutral" or label is None:
            group = OTHER
        else:
            group = label
        top.shapes(layer_of[group]).insert(box)
        drawn[group] += 1
    for x0, y0, x1, y1 in crossing_wires:
        top.shapes(crossing_layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], 0))
    top.shapes(die_layer).insert(db.Box(*die))
    for label, color in legend:
        log(f"{label:<26} {drawn[label]:>7} cells")
    log(f"{macro_count} macros")

    # Lay out the legend in rows of five below the die
    die_width = (die[2] - die[0]) / units
    margin = 0.02 * die_width
    column_width = die_width / 5
    row_height = 0.032 * die_width
    swatch = 0.6 * row_height
    entries = UNITS + [NEUTRAL[0], ("M6 crossing wire", None), ("macro", None), NEUTRAL[1]]
    rows = [entries[i:i + 5] for i in range(0, len(entries), 5)]
    legend_top = die[1] / units - margin
    for row, row_entries in enumerate(rows):
        y = legend_top - (row + 1) * row_height
        for column, (label, color) in enumerate(row_entries):
            x = die[0] / units + column * column_width
            box = db.DBox(x, y, x + swatch, y + swatch)
            if label == "M6 crossing wire":
                layer = crossing_layer
            elif label == "macro":
                layer = macro_layer
            else:
                layer = layer_of[label]
            top.shapes(layer).insert(box.to_itype(layout.dbu))
            text = db.DText(label, db.DTrans(db.DVector(x + swatch + 0.3 * swatch, y + swatch / 2)))
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text.to_itype(layout.dbu))
    legend_bottom = legend_top - len(rows) * row_height
    title = "gourdon_mlaa routed, standard cells by unit"
    if args.note:
        title += f", {args.note}"
    text = db.DText(title, db.DTrans(db.DVector(die[0] / units, legend_bottom - row_height / 2)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text.to_itype(layout.dbu))

    # Stack fill, crossing wires, cells, macro frames and text
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", f"#{TEXT_COLOR:06x}")
    view.set_config("apply-text-trans", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    styles = [(layer_of[FILL], NEUTRAL[0][1], 0, 0), (crossing_layer, CROSSING_COLOR, 0, 1)]
    styles += [(layer_of[label], color, 0, 0) for label, color in legend if label != FILL]
    styles.append((macro_layer, MACRO_COLOR, 1, 2))
    styles.append((die_layer, MACRO_COLOR, 1, 1))
    styles.append((text_layer, TEXT_COLOR, 1, 0))
    for layer, color, dither, frame_width in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)

    bottom = legend_bottom - row_height
    target = db.DBox(die[0] / units - margin, bottom, die[2] / units + margin, die[3] / units + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, target, False)
    if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        sys.exit(f"picture: no picture written to {args.output}")
    log(f"{args.output} written, {args.width} x {height} px, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
