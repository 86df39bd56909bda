#!/usr/bin/env python3
# Floorplan and clock tree figures

import argparse
import os
import sys

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 1.0
CLOCKS = ("clk_core", "clk_l2", "clk_cfg")
CORNERS = ("slow", "fast")

# The macros' 50 ps input hold binds at the fast corner, so the lead is held
# there to the hold and to no more than 10 ps over the 60 ps that the memory
# budgets assume. The slow corner's larger lead is reported only.
MACRO_LEAD_PS = (50.0, 70.0)


class CheckError(Exception):
    pass


def read_figures(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path}: missing or empty")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise CheckError(f"{path}:{number}: not understood: {line.strip()}")
            figures[words[0]] = words[1]
    return figures


def number(figures, key, path):
    if key not in figures:
        raise CheckError(f"{path}: no figure {key}")
    try:
        return float(figures[key])
    except ValueError:
        raise CheckError(f"{path}: {key} is {figures[key]}, not a number")


def main():
    parser = argparse.ArgumentParser(description="Utilization at the floorplan and clock arrivals after the tree")
    parser.add_argument("--floorplan", default="build/floorplan/figures.txt")
    parser.add_argument("--cts", default="build/cts/figures.txt")
    args = parser.parse_args()

    failures = []
    try:
        # outline and utilization
        print(f"floorplan figures {args.floorplan}")
        figures = read_figures(args.floorplan)
        utilization = number(figures, "utilization", args.floorplan)
        width = number(figures, "die_width", args.floorplan)
        height = number(figures, "die_height", args.floorplan)
        print(f"  die {width:.2f} x {height:.2f} um, utilization {utilization:.2f}%")
        if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
            failures.append(f"utilization {utilization:.2f}% is not within "
                            f"{UTILIZATION_TOLERANCE_PCT}% of {UTILIZATION_PCT}%")
        if abs(width - height) > 0.01:
            failures.append(f"die {width} x {height} um is not square")

        # arrivals per clock at each corner
        print(f"clock tree figures {args.cts}")
        figures = read_figures(args.cts)

        def figure(key):
            try:
                return number(figures, key, args.cts)
            except CheckError as error:
                failures.append(str(error))
                return None

        def shown(value):
            return "missing" if value is None else f"{value:.1f}"

        print("  corner  clock      mean arrival (ps)  spread (ps)  port registers off the mean (ps)")
        for corner in CORNERS:
            for clock in CLOCKS:
                mean = figure(f"latency_mean_{corner}_{clock}")
                offset = figure(f"port_register_offset_{corner}_{clock}")
                spread = figure(f"latency_spread_{corner}_{clock}")
                print(f"  {corner:6s}  {clock:9s}  {shown(mean):>17s}  {shown(spread):>11s}  {shown(offset):>32s}")
                if (mean is not None and mean <= 0) or (spread is not None and spread < 0):
                    failures.append(f"{clock} at {corner}: arrival {mean} ps and spread {spread} ps are not a built tree")

        # macros ahead of the registers that feed them
        fast_lead = figure("macro_lead_fast")
        slow_lead = figure("macro_lead_slow")
        print(f"  macros ahead of the mean clk_core register by {shown(fast_lead)} ps at the fast corner "
              f"(from {MACRO_LEAD_PS[0]:.0f} to {MACRO_LEAD_PS[1]:.0f} ps) and {shown(slow_lead)} ps at the slow corner")
        if fast_lead is not None and not MACRO_LEAD_PS[0] <= fast_lead <= MACRO_LEAD_PS[1]:
            failures.append(f"macro lead {fast_lead:.1f} ps at the fast corner")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"  failed: {failure}")
    print("check_clocks: " + ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
