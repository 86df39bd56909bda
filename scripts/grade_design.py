#!/usr/bin/env python3
"""Write a speed grade's design file: design.json with the grade's clk_core.

usage: grade_design.py DESIGN.json PERIOD_PS OUT.json

Only the period and target of clk_core change; every other entry, the RTL,
the bench and the other clocks, is the design file's own. Exit 1 when the
design file has no clk_core.
"""
import json
import sys


def main(source, period_ps, out):
    with open(source) as handle:
        design = json.load(handle)
    period_ns = round(float(period_ps) / 1000.0, 6)
    found = 0
    for clock in design.get("clocks", []):
        if clock.get("port") == "clk_core":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
            found += 1
    if found != 1:
        sys.exit(f"grade_design: {source} has {found} clk_core entries, not one")
    text = json.dumps(design, indent=2) + "\n"
    try:
        with open(out) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: grade_design.py DESIGN.json PERIOD_PS OUT.json")
    main(*sys.argv[1:])
