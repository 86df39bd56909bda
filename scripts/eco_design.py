#!/usr/bin/env python3
"""Write an ECO's design file from the patched copy of the sources.

usage: eco_design.py SOURCE_DIR PERIOD_PS OUT.json

SOURCE_DIR holds the patched copy of rtl/, tb/, model/ and design.json. Every
path of the copy's design.json that names a file or folder inside the copy is
moved there, so the sign-off and the benches read the patched RTL, testbench
and model. Other paths (the cases, the documents) stay as they are. clk_core
gets the grade's period. Exit 1 when a listed RTL or bench file is missing.
"""
import json
import os
import sys


def moved(path, source_dir):
    candidate = os.path.join(source_dir, path)
    return candidate if os.path.exists(candidate) else path


def main(source_dir, period_ps, out):
    with open(os.path.join(source_dir, "design.json")) as handle:
        design = json.load(handle)

    # move the RTL, bench and model into the copy
    design["files"] = [moved(path, source_dir) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source_dir) for path in bench["files"]]
    bench["inc"] = [moved(path, source_dir) for path in bench.get("inc", [])]
    design["inc"] = [moved(path, source_dir) for path in design.get("inc", [])]
    if design.get("model"):
        design["model"] = moved(design["model"], source_dir)
    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        sys.exit("eco_design: missing " + " ".join(missing))

    # set the grade's core period
    period_ns = round(float(period_ps) / 1000.0, 6)
    found = 0
    for clock in design.get("clocks", []):
        if clock.get("port") == "clk_core":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
            found += 1
    if found != 1:
        sys.exit(f"eco_design: {found} clk_core entries, not one")

    text = json.dumps(design, indent=2) + "\n"
    try:
        with open(out) as handle:
            if handle.read() == text:
                print(f"eco_design: {out} unchanged")
                return
    except FileNotFoundError:
        pass
    with open(out, "w") as handle:
        handle.write(text)
    print(f"eco_design: {out} written, {len(design['files'])} RTL files, "
          f"{len(bench['plusargs'])} bench runs, clk_core {period_ns} ns")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: eco_design.py SOURCE_DIR PERIOD_PS OUT.json")
    main(*sys.argv[1:])
