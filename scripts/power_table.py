#!/usr/bin/env python3
# Power of a sign-off run by part, unit and cell type

import argparse
import glob
import json
import os
import re
import sys

TOLERANCE_MW = 0.1
FILL = ("FILLER", "TAPCELL", "DECAP")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PERIOD = re.compile(r"runs clk_core at ([\d.]+) ns")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\-]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,\\]')


class TableError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise TableError(f"missing {path}")
    if os.path.getsize(path) == 0:
        raise TableError(f"empty {path}")
    return path


def read_report(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        report = json.load(handle)
    figures = dict(report.get("figures", {}))
    wanted = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise TableError(f"report.json lacks {', '.join(missing)}")

    # take the clk_core period that the power check ran, which a partial run has as text only
    items = report.get("checks", {}).get("power", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "period/clk_core"]
    period = PERIOD.search(texts[0]) if texts else None
    if not period:
        raise TableError("report.json has no clk_core period in its power check")
    figures["period_clk_core_ns"] = float(period.group(1))
    return figures


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise TableError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise TableError(f"{path} line {number} cannot be parsed: {line.strip()!r}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise TableError(f"{path} line {number} cannot be parsed: {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                raise TableError(f"{path} line {number}: the three powers do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise TableError(f"{path}: no instance")
    return rows


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == "\\":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(item.strip('"') for item in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            argument = " ".join(item.strip('"') for item in tokens[position + 2:close] if item != ",")
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = (token, argument, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(token, argument)
                position = close + 2 if after == ";" else close + 1
        else:
            raise TableError(f"Liberty token {token!r} cannot be parsed")
    return root


def table_energy(group, kind):
    tables = [child for child in group[3] if child[0] == kind]
    if len(tables) != 1 or "values" not in tables[0][2]:
        raise TableError(f"no single {kind} table")
    values = {float(value) for value in re.split(r"[ ,]+", tables[0][2]["values"].strip()) if value}
    if len(values) != 1:
        raise TableError(f"{kind} depends on the slew, which this table does not model")
    return values.pop()


def read_macro_clocks(folder):
    """Energy per clock edge of each clock pin of each macro cell, in pJ."""
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        raise TableError(f"missing {os.path.join(folder, 'power', 'macro*.lib')}")
    clocks = {}
    for path in paths:
        with open(path) as handle:
            library = liberty_groups(handle.read())
        for top in library[3]:
            cap = re.match(r"([\d.]+)\s*(\w+)", top[2].get("capacitive_load_unit", ""))
            volts = top[2].get("voltage_unit", "")
            if not cap or cap.group(2).lower() != "pf" or volts != "1V":
                raise TableError(f"{path}: energy unit is not pF times V squared")
            scale = float(cap.group(1))
            for cell in (group for group in top[3] if group[0] == "cell"):
                pins = {}
                for pin in (group for group in cell[3] if group[0] == "pin"):
                    if pin[2].get("clock") != "true":
                        continue
                    powers = [group for group in pin[3] if group[0] == "internal_power"]
                    if len(powers) != 1 or "when" in powers[0][2]:
                        raise TableError(f"{path}: pin {pin[1]} needs one unconditional internal_power")
                    try:
                        pins[pin[1]] = (scale * table_energy(powers[0], "rise_power"),
                                        scale * table_energy(powers[0], "fall_power"))
                    except TableError as error:
                        raise TableError(f"{path}: pin {pin[1]}: {error}")
                if not pins:
                    raise TableError(f"{path}: cell {cell[1]} has no clock pin")
                clocks[cell[1]] = pins
    return clocks


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise TableError(f"{path} line {number} cannot be parsed: {line.strip()!r}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def part_of(name, cell):
    if cell.startswith(FILL):
        return "fill, tap and edge cells"
    if name.startswith("macro_clock_"):
        return "macro clock chains"
    if name.startswith(("clkbuf_", "clkload", "clock_delay_")):
        return "clock-tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "flops"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    return "other logic"


def unit_of(name, cell):
    if "." in name:
        return name.split(".", 1)[0]
    if re.match(r"_\d+_$", name):
        return "synthesized gates, no unit"
    if SEQUENTIAL.match(cell):
        return "top-level flops"
    if cell.startswith(FILL):
        return "fill, tap and edge cells"
    if name.startswith(("clkbuf_", "clkload", "clock_delay_")):
        return "clock-tree buffers"
    stem = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return stem.group(0) if stem else name


def add(table, key, values):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values, start=1):
        entry[index] += value


def build(folder):
    figures = read_report(folder)
    print(f"{folder}: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}",
          file=sys.stderr)
    rows = read_instances(folder)
    print(f"instances.tsv: {len(rows)} instances", file=sys.stderr)
    clocks = read_macro_clocks(folder)
    print("macro clock pins: " + ", ".join(
        f"{cell} {'/'.join(pins)} {'/'.join(f'{rise:g}' for rise, _ in pins.values())} pJ"
        for cell, pins in sorted(clocks.items())), file=sys.stderr)
    activity = read_activity(folder)
    print(f"activity.tcl: {len(activity)} pins and ports", file=sys.stderr)

    # activity density is in transitions per second when clk_core toggles twice a period
    density = activity.get("clk_core", (0.0, 0.0))[0]
    edges = density * figures["period_clk_core_ns"] * 1e-9
    if abs(edges - 2.0) > 0.1:
        raise TableError(f"clk_core has {edges:.3f} transitions a period in the activity, not 2")

    parts, units, cells, unit_macros = {}, {}, {}, {}
    macro_liberty = 0.0
    macro_count = 0
    for name, cell, internal, switching, leakage, total in rows:
        if cell in clocks:
            macro_count += 1
            macro_liberty += total
            clock = 0.0
            for pin, (rise, fall) in clocks[cell].items():
                if f"{name}.{pin}" not in activity:
                    raise TableError(f"no activity for {name}.{pin}")
                rate = activity[f"{name}.{pin}"][0]
                clock += rate / 2 * (rise + fall) * 1e-9
            if clock > internal + 1e-6:
                raise TableError(f"{name}: clock pins take {clock:.4f} mW, over its internal {internal:.4f} mW")
            add(parts, "macro clock pins", (clock, 0.0, 0.0, clock))
            add(parts, "macro data pins and leakage", (internal - clock, switching, leakage, total - clock))
            unit_macros[unit_of(name, cell)] = unit_macros.get(unit_of(name, cell), 0.0) + total
        else:
            add(parts, part_of(name, cell), (internal, switching, leakage, total))
            add(cells, cell, (internal, switching, leakage, total))
        add(units, unit_of(name, cell), (internal, switching, leakage, total))

    # the check adds a fixed full-rate figure per macro on top of its Liberty power
    if macro_count == 0:
        raise TableError("instances.tsv holds no macro of the Liberty files in power/")
    fixed = figures["macro_power_mw"] - macro_liberty
    if fixed < -TOLERANCE_MW:
        raise TableError(f"macro_power_mw {figures['macro_power_mw']:.3f} is below the macros' "
                         f"Liberty power {macro_liberty:.3f}")
    parts["macro fixed figures"] = [macro_count, 0.0, 0.0, 0.0, fixed]
    units["macro fixed figures"] = [macro_count, 0.0, 0.0, 0.0, fixed]
    unit_macros["macro fixed figures"] = fixed

    # compare the sums with the report
    for index, figure in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw"),
                          (4, "power_mw")):
        summed = sum(entry[index] for entry in parts.values())
        if abs(summed - figures[figure]) > TOLERANCE_MW:
            raise TableError(f"the parts add up to {summed:.3f} mW, report.json has {figure} "
                             f"{figures[figure]:.3f} mW")
        print(f"parts add up to {summed:.3f} mW against {figure} {figures[figure]:.3f} mW", file=sys.stderr)
    unit_total = sum(entry[4] for entry in units.values())
    if abs(unit_total - figures["power_mw"]) > TOLERANCE_MW:
        raise TableError(f"units add up to {unit_total:.3f} mW, report.json has {figures['power_mw']:.3f} mW")
    return figures, parts, units, cells, unit_macros


def render(title, header, rows, rst):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(text).rstrip()

    if rst:
        rule = "  ".join("=" * width for width in widths)
        lines = [title, "", rule, line(header), rule] + [line(row) for row in rows] + [rule]
    else:
        rule = "  ".join("-" * width for width in widths)
        lines = [title, "", line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1])]
    return "\n".join(lines) + "\n"


def rows_of(table, total, order=None, limit=None):
    keys = order or sorted(table, key=lambda key: -table[key][4])
    rows = []
    for key in keys[:limit] if limit else keys:
        count, internal, switching, leakage, power = table[key]
        rows.append([key, str(count), f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.2f}",
                     f"{power:.2f}", f"{100 * power / total:.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by part, unit and cell type, in mW")
    parser.add_argument("folder", help="the sign-off run's --out folder")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText tables")
    parser.add_argument("--top", type=int, default=15, help="cell types to list")
    parser.add_argument("--min-mw", type=float, default=0.0, help="fold units below this power into one row")
    args = parser.parse_args()

    try:
        figures, parts, units, cells, unit_macros = build(args.folder)
    except (TableError, OSError, json.JSONDecodeError) as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        return 1

    total = figures["power_mw"]
    header = ["part", "cells", "internal", "switching", "leakage", "total", "%"]
    order = ["macro fixed figures", "macro clock pins", "macro data pins and leakage", "flops",
             "clock-tree buffers", "macro clock chains", "clock gates", "hold buffers", "other logic",
             "fill, tap and edge cells"]
    order = [key for key in order if key in parts]
    instances = sum(entry[0] for key, entry in units.items() if key != "macro fixed figures")
    summary = ["all", str(instances), *(f"{sum(parts[key][index] for key in order):.2f}" for index in (1, 2, 3, 4)),
               "100.0"]
    print(render("Power by part (mW)", header, rows_of(parts, total, order) + [summary], args.rst))

    # fold the small units into one row
    small = [key for key, entry in units.items() if entry[4] < args.min_mw]
    if len(small) < 2:
        small = []
    unit_rows = rows_of({key: entry for key, entry in units.items() if key not in small}, total)
    if small:
        label = f"{len(small)} rows below {args.min_mw:g} mW"
        unit_macros[label] = sum(unit_macros.get(key, 0.0) for key in small)
        unit_rows += rows_of({label: [sum(units[key][index] for key in small) for index in range(5)]}, total)

    # show the macros' share of each unit
    for row in unit_rows:
        row.insert(6, f"{unit_macros.get(row[0], 0.0):.2f}")
    unit_summary = summary[:6] + [f"{figures['macro_power_mw']:.2f}", summary[6]]
    unit_header = ["unit"] + header[1:6] + ["macros", "%"]
    print(render("Power by unit (mW)", unit_header, unit_rows + [unit_summary], args.rst))

    standard = {key: entry for key, entry in cells.items() if entry[4] > 0 or not key.startswith(FILL)}
    cell_total = sum(entry[4] for entry in standard.values())
    header[0] = "cell type"
    summary = ["all standard cells", str(sum(entry[0] for entry in standard.values())),
               *(f"{sum(entry[index] for entry in standard.values()):.2f}" for index in (1, 2, 3, 4)), "100.0"]
    print(render(f"Largest standard-cell types (mW, % of {cell_total:.2f} mW)", header,
                 rows_of(standard, cell_total, limit=args.top) + [summary], args.rst))
    print(f"power_table: PASS: parts add up to power_mw {total:.3f} mW within {TOLERANCE_MW} mW",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
