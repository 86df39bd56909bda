#!/usr/bin/env python3
# Pin tables from the routed DEF

import argparse
import statistics
import sys
from collections import Counter, defaultdict

from check_views import CheckError, read_def, split_bit

EDGES = ["north", "east", "south", "west"]


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y1 == height:
        return "north"
    if y0 == 0:
        return "south"
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    return None


def bit_range(indices):
    if indices == [None]:
        return ""
    return f"[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"[{indices[0]}]"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def signal_tables(units, die, pins):
    width, height = die[2] - die[0], die[3] - die[1]
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        if edge is None:
            raise CheckError(f"pin {name} lies on no edge of the die")
        base, index = split_bit(name)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        groups[(edge, base)].append((index, along / units, layer))

    rows = []
    gaps = []
    for (edge, base), bits in sorted(groups.items(), key=lambda item: (
            EDGES.index(item[0][0]), min(position for _, position, _ in item[1]))):
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        layers = sorted({layer for _, _, layer in bits})
        positions = [position for _, position, _ in bits]
        steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
        step = ""
        if steps:
            usual = sorted(value for value, _ in Counter(steps).most_common(2)
                           if abs(value) <= 2 * abs(statistics.median(steps)))
            step = " or ".join(f"{value:.3f}" for value in usual)
            limit = 2 * max(abs(value) for value in usual)
            for number, value in enumerate(steps):
                if abs(value) > limit:
                    gaps.append((edge, f"``{base}``", f"{bits[number][0]} to {bits[number + 1][0]}",
                                 f"{positions[number]:.3f}", f"{positions[number + 1]:.3f}"))
        rows.append((edge, f"``{base}{bit_range([index for index, _, _ in bits])}``", " ".join(layers),
                     len(bits), f"{positions[0]:.3f}", f"{positions[-1]:.3f}" if len(bits) > 1 else "", step))
    lines = table(("edge", "pins", "layer", "bits", "bit 0 at", "last bit at", "step"), rows)
    if gaps:
        lines += ["", "The buses above step past rows without a pin at these places:", ""]
        lines += table(("edge", "bus", "bits", "from", "to"), gaps)
    return lines


def runs(values):
    """Split sorted positions into evenly spaced runs."""
    found = []
    start = 0
    while start < len(values):
        end = start + 1
        if end < len(values):
            step = round(values[end] - values[start], 3)
            while end + 1 < len(values) and round(values[end + 1] - values[end], 3) == step:
                end += 1
            if end - start < 2:
                end = start
        else:
            end = start
        found.append(values[start:end + 1])
        start = end + 1
    return found


def supply_table(units, die, pins):
    height = (die[3] - die[1]) / units
    rows = []
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] not in ("POWER", "GROUND"):
            continue

        # Straps that span most of the die are listed as evenly spaced runs
        full = defaultdict(list)
        short = []
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            strap = ((x0 + x1) / 2 / units, y0 / units, y1 / units)
            if (y1 - y0) / units >= 0.9 * height:
                full[(layer, (x1 - x0) / units)].append(strap)
            else:
                short.append((layer, (x1 - x0) / units, strap))
        for (layer, width), straps in sorted(full.items()):
            straps.sort()
            for run in runs([centre for centre, _, _ in straps]):
                chosen = [strap for strap in straps if strap[0] in run]
                where = f"{run[0]:.3f} to {run[-1]:.3f}, every {run[1] - run[0]:.3f}" if len(run) > 1 else f"{run[0]:.3f}"
                span = f"{min(s[1] for s in chosen):.3f} to {max(s[2] for s in chosen):.3f}"
                rows.append((f"``{name}``", layer, f"{width:.3f}", len(run), where, span))
        for layer, width, (centre, bottom, top) in sorted(short, key=lambda item: (item[2][1], item[2][0])):
            rows.append((f"``{name}``", layer, f"{width:.3f}", 1, f"{centre:.3f}", f"{bottom:.3f} to {top:.3f}"))
    if not rows:
        raise CheckError("no supply pin in the DEF")
    return table(("net", "layer", "width", "straps", "x of centre", "y"), rows)


def main():
    parser = argparse.ArgumentParser(description="Write the pin and supply tables of the integration guide")
    parser.add_argument("def_file")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", choices=["clean", "dirty"], required=True)
    parser.add_argument("--pins", required=True, help="reStructuredText include for the signal pins")
    parser.add_argument("--supply", required=True, help="reStructuredText include for the supply pins")
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_file)
        note = (f"``make pin-table`` wrote this table from the routed DEF of commit ``{args.commit[:12]}``"
                f"{' with uncommitted changes' if args.tree == 'dirty' else ''}.")
        signal = [note, ""] + signal_tables(units, die, pins)
        supply = [note, ""] + supply_table(units, die, pins)
    except (CheckError, OSError, ValueError) as error:
        print(f"pin_table: {error}")
        print("pin_table: FAIL")
        return 1
    for path, lines in ((args.pins, signal), (args.supply, supply)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"pin_table: {path}, {len(lines)} lines")
    print(f"pin_table: {sum(1 for pin in pins.values() if pin['use'] not in ('POWER', 'GROUND'))} signal pins "
          f"from {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
