#!/usr/bin/env python3
"""Find the registers that an RTL change touches, and the cones to copy.

usage: eco_cones.py --released OLD.v --patched NEW.v --liberty FILE... --focus PREFIX... --out DIR

Both netlists are flat synthesis results of the same top. Every compare point
(a register's data input, a clock gate's enable, a macro input, an output
port) is evaluated in both on the same random states of the registers, macro
outputs and input ports, bit-parallel. A register whose data input is the same
constant in both is held at that constant in the next pass, so that logic
which synthesis simplified around an unreachable state is not taken for a
change. Registers whose names start with a focus prefix (the units that the
patch touches) are also compared on every combination of their cone's
leaves, up to 22 leaves. Every register of the patched netlist that the
released one lacks is new. The cone of a changed point is
the patched netlist's logic back to registers, macros and ports. The
equivalence of the ECO's result with the patched synthesis is the proof that
nothing was missed.

DIR gets cones.txt (the comparison and the cones, for the run record) and
cones.tcl (the cells, their connections and the registers, for the layout
ECO). Exit 1 when a cell has no function or a netlist cannot be read.
"""
import argparse
import random
import re
import sys
from collections import defaultdict

WORDS = 512
MASK = (1 << WORDS) - 1
PASSES = 4
EXHAUSTIVE_LEAVES = 22


# Liberty functions
def read_liberty(paths):
    functions = {}
    sequential = set()
    inputs = defaultdict(list)
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    direction = None
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and pin:
                    direction = found.group(1)
                    if direction == "input":
                        inputs[cell].append(pin)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin and direction == "output":
                    functions[(cell, pin)] = to_python(found.group(1))
    return functions, sequential, inputs


def to_python(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    text = text.strip()
    return compile(text, text, "eval")


# Netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\n\s*\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^(){}\s]+)?\s*\)")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, rest in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
        found = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest.strip())
        if found:
            high, low, name = int(found.group(1)), int(found.group(2)), found.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[clean(rest.strip())] = kind
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit(f"eco_cones: {path} holds assign statements, which are not read")
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            if net.startswith("{"):
                bits = [clean(bit.strip()) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = clean(net.strip())
        cells[clean(name)] = (master, connections)
    if not cells:
        sys.exit(f"eco_cones: no cells read from {path}")
    return ports, cells


def is_macro(master):
    return master.startswith(("fakeram", "fakeregfile"))


def is_input(master, pin, inputs):
    if is_macro(master):
        return not pin.split("[")[0].endswith("_out")
    return pin in inputs.get(master, [])


class Design:
    def __init__(self, path, functions, sequential, inputs):
        self.ports, self.cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            leaf = master in sequential or is_macro(master)
            if not leaf and not any((master, pin) in functions for pin in pins):
                sys.exit(f"eco_cones: {path}: {name} is a {master}, which has no function")
            for pin, net in pins.items():
                if not is_input(master, pin, inputs):
                    self.driver[net] = (name, pin)
            if leaf:
                self.registers[name] = master
        self.inputs = inputs

    def points(self):
        found = {}
        for name, master in self.registers.items():
            for pin, net in self.cells[name][1].items():
                if pin in ("CLK", "clk", "rclk", "wclk") or not is_input(master, pin, self.inputs):
                    continue
                found[f"{name}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[f"port/{port}"] = port
        return found

    def leaf_value(self, net, state, constants):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if self.ports.get(net) == "input":
            return state.setdefault(f"port/{net}", random.getrandbits(WORDS))
        source = self.driver.get(net)
        if source is None:
            return 0
        name, pin = source
        if name in self.registers:
            key = f"{name}/{pin}"
            if key in constants:
                return MASK if constants[key] else 0
            return state.setdefault(key, random.getrandbits(WORDS))
        return None


def evaluate(design, net, state, cache, constants):
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in cache:
            continue
        value = design.leaf_value(current, state, constants)
        if value is not None:
            cache[current] = value
            continue
        name, _ = design.driver[current]
        master, pins = design.cells[name]
        inputs = {pin: input_net for pin, input_net in pins.items() if (master, pin) not in design.functions}
        if not expanded:
            stack.append((current, True))
            stack.extend((input_net, False) for input_net in inputs.values() if input_net not in cache)
            continue
        values = {pin: cache[input_net] for pin, input_net in inputs.items()}
        values["MASK"] = MASK
        for pin, output_net in pins.items():
            if (master, pin) in design.functions:
                cache[output_net] = eval(design.functions[(master, pin)], {}, values) & MASK
    return cache[net]


def cone_leaves(design, net, constants):
    """Leaves of a point's cone: register and macro outputs, and input ports."""
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.ports.get(current) == "input":
            leaves.add(f"port/{current}")
            continue
        source = design.driver.get(current)
        if source is None:
            continue
        name, pin = source
        if name in design.registers:
            key = f"{name}/{pin}"
            if key not in constants:
                leaves.add(key)
            continue
        master, pins = design.cells[name]
        stack.extend(input_net for input_pin, input_net in pins.items()
                     if (master, input_pin) not in design.functions)
    return leaves


def exhaustive_state(leaves):
    """Every combination of the leaves, one bit position each."""
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    state = {}
    for index, leaf in enumerate(sorted(leaves)):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        word = unit
        width = 2 * block
        while width < size:
            word |= word << width
            width *= 2
        state[leaf] = word & mask
    return state, mask


def name_of(register):
    return register.split("$")[0]


def main():
    global MASK
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--focus", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, sequential, inputs = read_liberty(args.liberty)
    print(f"eco_cones: {len(functions)} cell functions, {len(sequential)} sequential cells")
    released = Design(args.released, functions, sequential, inputs)
    patched = Design(args.patched, functions, sequential, inputs)
    print(f"eco_cones: released {len(released.cells)} cells, {len(released.registers)} registers and macros")
    print(f"eco_cones: patched {len(patched.cells)} cells, {len(patched.registers)} registers and macros")

    released_points = released.points()
    patched_points = patched.points()
    new_registers = sorted(set(patched.registers) - set(released.registers))
    gone_registers = sorted(set(released.registers) - set(patched.registers))
    if gone_registers:
        print("eco_cones: registers that the patch removes: " + " ".join(gone_registers))

    # Compare every point on random states, holding constant registers
    random.seed(1)
    constants = {}
    changed = set()
    for number in range(PASSES):
        state = {}
        released_cache = {}
        patched_cache = {}
        changed = set()
        found_constants = {}
        for point, net in sorted(patched_points.items()):
            patched_value = evaluate(patched, net, state, patched_cache, constants)
            if point not in released_points:
                changed.add(point)
                continue
            released_value = evaluate(released, released_points[point], state, released_cache, constants)
            if patched_value != released_value:
                changed.add(point)
            elif patched_value in (0, MASK) and point.endswith("/D"):
                register = point.split("/")[0]
                # a flop with an asynchronous set or clear is never constant
                if {"SETN", "RESETN"} & set(patched.cells[register][1]):
                    continue
                value = patched_value
                for output in ("QN", "Q"):
                    if output in patched.cells[register][1]:
                        level = 1 if value == MASK else 0
                        found_constants[f"{register}/{output}"] = 1 - level if output == "QN" else level
        new_constants = {key: value for key, value in found_constants.items() if key not in constants}
        print(f"eco_cones: pass {number + 1}: {len(changed)} points differ, "
              f"{len(new_constants)} more registers held constant")
        if not new_constants:
            break
        constants.update(new_constants)
    # Settle the points of the changed units on every combination of their
    # leaves, where a rare decode would hide a change from random states
    random_mask = MASK
    settled = 0
    for point, net in sorted(patched_points.items()):
        if point not in released_points or not point.startswith(tuple(args.focus)):
            continue
        leaves = cone_leaves(patched, net, constants) | cone_leaves(released, released_points[point], constants)
        if len(leaves) > EXHAUSTIVE_LEAVES:
            print(f"eco_cones: {point} has {len(leaves)} leaves, compared on random states only")
            continue
        state, MASK = exhaustive_state(leaves)
        patched_value = evaluate(patched, net, state, {}, constants)
        released_value = evaluate(released, released_points[point], state, {}, constants)
        MASK = random_mask
        settled += 1
        if patched_value != released_value:
            changed.add(point)
    print(f"eco_cones: {settled} points of {' '.join(args.focus)} compared on every combination of "
          f"their leaves, {len(changed)} points differ in all")
    missing = sorted(set(released_points) - set(patched_points))
    missing = [point for point in missing if point.split("/")[0] not in gone_registers]
    if missing:
        sys.exit("eco_cones: points of the released netlist with no input in the patched one: "
                 + " ".join(missing[:10]))

    # Take each changed point's cone from the patched netlist
    cone_cells = []
    seen = set()
    for point in sorted(changed):
        if point.startswith("port/"):
            sys.exit(f"eco_cones: output {point} changes, which this ECO does not handle")
        net = patched_points[point]
        stack = [net]
        while stack:
            current = stack.pop()
            source = patched.driver.get(current)
            if source is None:
                continue
            name, pin = source
            if name in patched.registers or name in seen:
                continue
            seen.add(name)
            cone_cells.append(name)
            master, pins = patched.cells[name]
            for input_pin, input_net in pins.items():
                if (master, input_pin) not in functions:
                    stack.append(input_net)

    # Name every net that a copied cell drives, and each boundary
    def reference(net):
        if net in ("1'b0", "1'h0"):
            return "const 0"
        if net in ("1'b1", "1'h1"):
            return "const 1"
        source = patched.driver.get(net)
        if source is None:
            if net in patched.ports:
                return f"port {{{net}}}"
            return "none"
        name, pin = source
        if name in seen:
            return f"new {{{net}}}"
        return f"pin {{{name}}} {pin}"

    changed_registers = sorted({point.split("/")[0] for point in changed} - set(new_registers))
    lines = []
    lines.append("# Cone comparison, written by scripts/eco_cones.py")
    lines.append(f"released {args.released}: {len(released.cells)} cells")
    lines.append(f"patched {args.patched}: {len(patched.cells)} cells")
    lines.append(f"registers held constant in the comparison: {len(constants)}")
    lines.append(f"new registers: {len(new_registers)}")
    for register in new_registers:
        lines.append(f"  new {name_of(register)} {patched.registers[register]}")
    lines.append(f"changed registers: {len(changed_registers)}")
    for register in changed_registers:
        points = sorted(point.split("/")[1] for point in changed if point.split("/")[0] == register)
        lines.append(f"  changed {name_of(register)} {' '.join(points)}")
    lines.append(f"cone cells: {len(cone_cells)}")
    counts = defaultdict(int)
    for name in cone_cells:
        counts[patched.cells[name][0]] += 1
    for master in sorted(counts):
        lines.append(f"  {master} {counts[master]}")
    with open(f"{args.out}/cones.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Tcl data for the layout ECO
    tcl = ["# Cones to copy, written by scripts/eco_cones.py"]
    tcl.append("set eco_new_registers {")
    for register in new_registers:
        master, pins = patched.cells[register]
        connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items())
                               if pin not in ("QN", "Q"))
        outputs = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(pins.items()) if pin in ("QN", "Q"))
        tcl.append(f"    {{{{{register}}} {master} {{{connections}}} {{{outputs}}}}}")
    tcl.append("}")
    tcl.append("set eco_changed_points {")
    for point in sorted(changed):
        register, pin = point.split("/")
        if register in new_registers:
            continue
        tcl.append(f"    {{{{{register}}} {pin} {reference(patched_points[point])}}}")
    tcl.append("}")
    tcl.append("set eco_cells {")
    for name in cone_cells:
        master, pins = patched.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if (master, pin) in functions:
                connections.append(f"{{{pin} output {{{net}}}}}")
            else:
                connections.append(f"{{{pin} {reference(net)}}}")
        tcl.append(f"    {{{{{name}}} {master} {{{' '.join(connections)}}}}}")
    tcl.append("}")
    with open(f"{args.out}/cones.tcl", "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    print(f"eco_cones: {args.out}/cones.txt and cones.tcl written")


if __name__ == "__main__":
    main()
