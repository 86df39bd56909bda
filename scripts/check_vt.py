#!/usr/bin/env python3
# Threshold voltage check

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]
RVT_SHARE = 0.30

# Implant layers of the kit's layer map (SLVT drawing, LVT drawing)
SLVT_LAYER = 97
LVT_LAYER = 98

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
            "supply0", "supply1", "assign", "tri0", "tri1", "uwire"}


class CheckError(Exception):
    pass


def verilog_statements(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    if "`" in text:
        raise CheckError(f"{path}: compiler directives are not expected in a netlist")

    # Split on semicolons outside escaped names
    statement = []
    for match in re.finditer(r"\\\S*|[^;\\]+|;", text):
        piece = match.group(0)
        if piece == ";":
            yield "".join(statement).strip()
            statement = []
        elif piece.startswith("\\"):
            statement.append(piece + " ")
        else:
            statement.append(piece)
    rest = "".join(statement).strip()
    if rest:
        yield rest


def read_netlist(path):
    modules = {}
    current = None
    for statement in verilog_statements(path):
        while statement.startswith("endmodule"):
            if current is None:
                raise CheckError(f"{path}: endmodule outside a module")
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            if current is not None:
                raise CheckError(f"{path}: module inside module {current}")
            match = re.match(r"module\s+(\\\S+|\w+)", statement)
            current = match.group(1).lstrip("\\")
            modules[current] = []
            continue
        if current is None:
            raise CheckError(f"{path}: text outside a module: {statement[:60]}")
        if head in KEYWORDS:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
        if not match:
            raise CheckError(f"{path}: statement not understood in {current}: {statement[:80]}")
        modules[current].append((match.group(1).lstrip("\\"), match.group(3)))
    if current is not None:
        raise CheckError(f"{path}: module {current} has no endmodule")
    return modules


def netlist_cells(path, top):
    modules = read_netlist(path)
    if not modules:
        raise CheckError(f"{path}: no module")
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")

    # Flatten the hierarchy, counting each leaf cell once per instance
    counts = Counter()
    stack = [(top, 1)]
    depth = 0
    while stack:
        name, copies = stack.pop()
        depth += 1
        if depth > 1_000_000:
            raise CheckError(f"{path}: hierarchy does not end")
        for master, _ in modules[name]:
            if master in modules:
                stack.append((master, copies))
            else:
                counts[master] += copies
    return counts


def def_cells(path):
    counts = Counter()
    declared = None
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
                continue
            if inside and words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if inside and words[0] == "-":
                counts[words[2]] += 1
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise CheckError(f"{path}: {sum(counts.values())} components read, {declared} declared")
    return counts


def classify(counts, macros, source):
    groups = {name: Counter() for name in list(FLAVOURS.values()) + ["macro"]}
    physical = Counter()
    unknown = []
    for master, count in counts.items():
        match = CELL_NAME.match(master)
        if match:
            flavour = FLAVOURS[match.group(2)]
            groups[flavour][master] += count
            if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL):
                physical[flavour] += count
        elif any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            groups["macro"][master] += count
        else:
            unknown.append(master)
    if unknown:
        raise CheckError(f"{source}: cells of no known flavour: {', '.join(sorted(unknown)[:10])}")
    return groups, physical


def check_netlist(path, top, macros):
    print(f"{'layout' if path.endswith('.def') else 'netlist'} {path}")
    if path.endswith(".def"):
        counts = def_cells(path)
    else:
        counts = netlist_cells(path, top)
    groups, physical = classify(counts, macros, path)

    totals = {flavour: sum(groups[flavour].values()) for flavour in groups}
    standard = sum(totals[flavour] for flavour in FLAVOURS.values())
    physical_total = sum(physical.values())
    if standard == 0:
        raise CheckError(f"{path}: no standard cell")
    print(f"  standard cells {standard}, of which tap, fill and decap {physical_total}, macros {totals['macro']}")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:5s} {totals[flavour]:8d}  (tap, fill, decap {physical[flavour]})")

    failures = []
    for flavour in ("SLVT", "SRAM"):
        if totals[flavour]:
            listed = ", ".join(f"{name} {count}" for name, count in groups[flavour].most_common(5))
            failures.append(f"{totals[flavour]} {flavour} instances ({listed})")

    # Count the share with and without the cells that hold no logic
    logic = standard - physical_total
    rvt_logic = totals["RVT"] - physical["RVT"]
    share_logic = rvt_logic / logic if logic else 0.0
    share_all = totals["RVT"] / standard
    print(f"  RVT share of logic cells {share_logic:.1%} ({rvt_logic} of {logic}), "
          f"of all standard cells {share_all:.1%} ({totals['RVT']} of {standard})")
    if logic == 0 or share_logic < RVT_SHARE:
        failures.append(f"RVT share of logic cells {share_logic:.1%} is under {RVT_SHARE:.0%}")
    return failures


def check_gds(path, top):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"no klayout module in {sys.executable}: {error}")
    print(f"GDS {path}")
    layout = db.Layout()
    layout.read(path)

    if top:
        cell = layout.cell(top)
        if cell is None:
            raise CheckError(f"{path}: no cell {top}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top cells, name one with --top")
        cell = tops[0]

    # Require a layout for every kit cell that is placed
    used = set()
    for index in cell.called_cells():
        used.add(index)
    standard = [layout.cell(index) for index in used if CELL_NAME.match(layout.cell(index).name)]
    empty = [child.name for child in standard if child.bbox().empty()]
    if not standard:
        raise CheckError(f"{path}: the top cell {cell.name} places no kit cell")
    if empty:
        raise CheckError(f"{path}: {len(empty)} kit cells have no layout, such as {empty[0]}")
    print(f"  top cell {cell.name}, {len(standard)} kit cell types with layout")

    # Count shapes of the flattened top cell, any datatype
    counts = {}
    for layer in (SLVT_LAYER, LVT_LAYER):
        total = 0
        owners = Counter()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer != layer:
                continue
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                owners[layout.cell(shapes.cell_index()).name] += 1
                shapes.next()
        counts[layer] = (total, owners)
    slvt, owners = counts[SLVT_LAYER]
    print(f"  layer {SLVT_LAYER} (SLVT implant) shapes {slvt}")
    print(f"  layer {LVT_LAYER} (LVT implant) shapes {counts[LVT_LAYER][0]}")
    if slvt:
        listed = ", ".join(f"{name} {count}" for name, count in owners.most_common(5))
        return [f"{slvt} SLVT implant shapes in {path} ({listed})"]
    return []


def main():
    parser = argparse.ArgumentParser(description="No SLVT cell or implant, and the RVT share")
    parser.add_argument("netlists", nargs="*", help="Verilog netlists or DEF files")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the block")
    parser.add_argument("--top", default="gourdon_mlaa")
    parser.add_argument("--macro", action="append", default=["fakeram*", "fakeregfile*"])
    args = parser.parse_args()

    failures = []
    if not args.netlists:
        failures.append("no netlist given")
    for path in args.netlists + args.gds:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path}: missing or empty")
    if not failures:
        try:
            for path in args.netlists:
                failures += check_netlist(path, args.top, args.macro)
            for path in args.gds:
                failures += check_gds(path, args.top)
        except (CheckError, OSError, ValueError, RuntimeError) as error:
            failures.append(str(error))

    for failure in failures:
        print(f"  failed: {failure}")
    print("check_vt: " + ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
