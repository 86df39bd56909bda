#!/usr/bin/env python3
"""Routed-layout gate for CI"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path



def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(pending, name, check):
    wanted = f"{name}:{check}"
    return any(fnmatch.fnmatch(wanted, key) or key.startswith(wanted + ":") for key in pending)


def unrouted_nets(def_path):
    text = def_path.read_text()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{def_path}: no NETS section")
    unrouted = []
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]))
        if pins >= 2 and not re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", entry):
            unrouted.append(name)
    return unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", type=Path)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--name", default="gourdon_mlaa", help="the sign-off configuration's name in the pending list")
    parser.add_argument("--earlier", type=Path, help="figures of the routing stage, for those that a later stage leaves out")
    args = parser.parse_args()

    for path in [args.figures, args.def_file] + ([args.earlier] if args.earlier else []):
        if not path.exists():
            print(f"FAIL {path} is missing")
            return 1

    # Read the stage's figures and the open items
    try:
        figures = read_figures(args.earlier) if args.earlier else {}
        figures.update(read_figures(args.figures))
        pending = read_pending(args.pending)
        unrouted = unrouted_nets(args.def_file)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    required = ["overflow", "router_drc_violations", "antenna_violations"]
    missing = [name for name in required if name not in figures]
    slacks = {name: value for name, value in figures.items() if re.match(r"(setup|hold)_wns_", name)}
    if missing or not slacks:
        print(f"FAIL figures missing from {args.figures}: {' '.join(missing) or 'slack'}")
        return 1

    # Hold each figure to its bar
    failures = 0
    rows = [
        ("overflow", figures["overflow"] == 0, None),
        ("router_drc_violations", figures["router_drc_violations"] == 0, "routing"),
        ("antenna_violations", figures["antenna_violations"] == 0, "antenna"),
        ("unrouted_nets", not unrouted, "routing"),
    ]
    rows += [(name, value >= 0, "slack") for name, value in sorted(slacks.items())]
    for name, passed, check in rows:
        value = len(unrouted) if name == "unrouted_nets" else figures[name]
        if passed:
            verdict = "PASS"
        elif check and listed(pending, args.name, check):
            verdict = f"OPEN (listed as {args.name}:{check})"
        else:
            verdict = "FAIL"
            failures += 1
        print(f"{verdict} {name} {value}")
    if unrouted:
        print("unrouted: " + " ".join(unrouted[:10]))

    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
