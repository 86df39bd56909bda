#!/usr/bin/env python3
"""Print the speed grade's constraint variables as NAME=VALUE words.

The sign-off configuration of a grade gives each mode the same variables
(CORE_PERIOD_PS, CORE_UNCERTAINTY_PS, MACRO_LEAD_PS), which the constraints
read. The build takes them from here, so that the flow and the sign-off time
the grade alike. Exit 1 when a mode lacks one or the modes disagree.
"""
import sys
import tomllib

NAMES = ("CORE_PERIOD_PS", "CORE_UNCERTAINTY_PS", "MACRO_LEAD_PS")


def main(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"grade_vars: {path} has no [[mode]]")
    found = None
    for mode in modes:
        values = {name: str(mode.get("vars", {}).get(name, "")) for name in NAMES}
        missing = [name for name, value in values.items() if not value]
        if missing:
            sys.exit(f"grade_vars: mode {mode.get('name')} of {path} lacks {', '.join(missing)}")
        for name, value in values.items():
            try:
                float(value)
            except ValueError:
                sys.exit(f"grade_vars: {name} = {value!r} in {path} is not a number")
        if found is not None and values != found:
            sys.exit(f"grade_vars: the modes of {path} set different grade variables")
        found = values
    print(" ".join(f"{name}={value}" for name, value in found.items()))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: grade_vars.py CONFIG.toml")
    main(sys.argv[1])
