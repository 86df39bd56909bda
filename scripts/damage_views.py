#!/usr/bin/env python3
# Damaged view copies for the view check

import argparse
import re
import sys


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group at line {start + 1} does not close")


def drop_arc(lines, pin, timing_type):
    """Delete the first timing group of the given type from a Liberty pin."""
    head = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
    for start, line in enumerate(lines):
        if not head.match(line):
            continue
        end = block_end(lines, start)
        for index in range(start + 1, end):
            if not re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
                continue
            close = block_end(lines, index)
            if any(re.match(rf"^\s*timing_type\s*:\s*{timing_type}\s*;", text) for text in lines[index:close]):
                print(f"damage: {timing_type} arc of {pin} deleted (lines {index + 1} to {close + 1})")
                return lines[:index] + lines[close + 1:]
        break
    raise ValueError(f"no {timing_type} arc on pin {pin}")


def add_through_arc(lines, pin, source):
    """Give a Liberty output pin a combinational arc from an input."""
    head = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
    for start, line in enumerate(lines):
        if head.match(line):
            arc = [f'      timing() {{\n', f'        related_pin : "{source}";\n',
                   '        timing_type : combinational;\n', '      }\n']
            print(f"damage: combinational arc from {source} to {pin} added")
            return lines[:start + 1] + arc + lines[start + 1:]
    raise ValueError(f"no pin {pin}")


def move_pin(lines, pin, dy):
    """Shift every rectangle of a LEF pin up by dy um."""
    inside = False
    moved = 0
    result = []
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        if inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            line = f"        RECT  {x0:g} {y0 + dy:g} {x1:g} {y1 + dy:g} ;\n"
            moved += 1
        result.append(line)
    if not moved:
        raise ValueError(f"no LEF pin {pin}")
    print(f"damage: {moved} shapes of {pin} moved by {dy} um")
    return result


def wire_macro(lines, pin, source):
    """Connect the first macro pin of the given name straight to an input port."""
    text = "".join(lines)
    for found in re.finditer(r"^ (fake\w+) (\\\S+|\w+)\s*\(", text, re.M):
        end = text.index(";", found.end())
        body = text[found.end():end]
        connection = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", body)
        if not connection:
            continue
        start = found.end() + connection.start(1)
        print(f"damage: {found.group(2)} pin {pin} connected to {source} in place of {connection.group(1).strip()[:40]}")
        text = text[:start] + source + text[found.end() + connection.end(1):]
        return text.splitlines(keepends=True)
    raise ValueError(f"no macro with pin {pin}")


def truncate(lines):
    """Keep the first half of a file."""
    print(f"damage: {len(lines) - len(lines) // 2} of {len(lines)} lines cut off")
    return lines[:len(lines) // 2]


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a view")
    parser.add_argument("fault", choices=["drop-arc", "through-arc", "move-pin", "truncate", "wire-macro"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="")
    parser.add_argument("--timing-type", default="hold_rising")
    parser.add_argument("--from-pin", default="")
    parser.add_argument("--dy", type=float, default=0.27)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    try:
        if args.fault == "drop-arc":
            lines = drop_arc(lines, args.pin, args.timing_type)
        elif args.fault == "through-arc":
            lines = add_through_arc(lines, args.pin, args.from_pin)
        elif args.fault == "wire-macro":
            lines = wire_macro(lines, args.pin, args.from_pin)
        elif args.fault == "truncate":
            lines = truncate(lines)
        else:
            lines = move_pin(lines, args.pin, args.dy)
    except ValueError as error:
        print(f"damage: {error}")
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
