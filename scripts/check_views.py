#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
BIT = re.compile(r"^(.*)\[(\d+)\]$")
L2_BIT = re.compile(r"^l2_([we])_(\w+)\[(\d+)\]$")
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
OUTPUT_TYPES = {"rising_edge"}
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
PASSIVE = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path}: missing or empty")
    with open(path, errors="replace") as handle:
        return handle.read()


def split_bit(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def port_shape(bits, source):
    """Group (name, direction) pairs into {base: (direction, width)}."""
    ports = {}
    indices = defaultdict(list)
    directions = defaultdict(set)
    for name, direction in bits:
        base, index = split_bit(name)
        directions[base].add(direction)
        if index is not None:
            indices[base].append(index)
        else:
            indices.setdefault(base, [])
    for base, found in indices.items():
        if len(directions[base]) != 1:
            raise CheckError(f"{source}: {base} has bits of several directions")
        width = 1
        if found:
            if sorted(found) != list(range(len(found))):
                raise CheckError(f"{source}: the bits of {base} are not 0 to {len(found) - 1}")
            width = len(found)
        ports[base] = (directions[base].pop(), width)
    return ports


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "\\\n":
            continue
        if token.startswith('"'):
            token = token[1:-1]
        yield token


def read_liberty(path):
    tokens = list(liberty_tokens(read_text(path)))
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end
            continue
        if following == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end])
                end += 1
            if end >= count:
                raise CheckError(f"{path}: unclosed argument list of {token}")
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                end += 1
            position = end
            continue
        raise CheckError(f"{path}: not understood near '{token} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(path, top):
    library = read_liberty(path)
    cells = [cell for cell in library.groups("cell") if cell.name() == top]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {top}")
    widths = {}
    for bus_type in library.groups("type"):
        widths[bus_type.name()] = int(bus_type.attributes.get("bit_width", "0"))
    return cells[0], widths


def liberty_ports(path, cell, widths):
    """{bit: (direction, [(related_pin, timing_type)])}, pg pin names, and bus shapes."""
    pins = {}
    buses = {}

    def add_pin(pin, direction):
        arcs = []
        for timing in pin.groups("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            # The writer keeps the early times of an arc in a group with an sdf_cond
            if kind in OUTPUT_TYPES and "sdf_cond" in timing.attributes:
                kind += " early"
            for name in related.split():
                arcs.append((name, kind))
        pins[pin.name()] = (direction, arcs)

    for pin in cell.groups("pin"):
        add_pin(pin, pin.attributes.get("direction", ""))
    for bus in cell.groups("bus"):
        direction = bus.attributes.get("direction", "")
        bus_type = bus.attributes.get("bus_type", "")
        if bus_type not in widths:
            raise CheckError(f"{path}: bus {bus.name()} has no type")
        buses[bus.name()] = (direction, widths[bus_type])
        for pin in bus.groups("pin"):
            add_pin(pin, pin.attributes.get("direction", direction))
    power = sorted(pin.name() for pin in cell.groups("pg_pin"))
    shape = port_shape([(name, direction) for name, (direction, _) in pins.items()], path)
    for base, (direction, width) in buses.items():
        if shape.get(base) != (direction, width):
            raise CheckError(f"{path}: bus {base} is declared {direction} [{width}] "
                             f"but has pins {shape.get(base)}")
    return pins, power, shape


# LEF and DEF

def read_lef(path, top):
    words = read_text(path).replace(";", " ; ").split()
    size = None
    pins = {}
    position = 0
    inside = False
    while position < len(words):
        word = words[position]
        if word == "MACRO" and words[position + 1] == top:
            inside = True
        elif inside and word == "SIZE":
            size = (float(words[position + 1]), float(words[position + 3]))
        elif inside and word == "PIN":
            name = words[position + 1]
            direction = use = None
            shapes = []
            layer = None
            position += 2
            while not (words[position] == "END" and words[position + 1] == name):
                if words[position] == "DIRECTION":
                    direction = words[position + 1]
                elif words[position] == "USE":
                    use = words[position + 1]
                elif words[position] == "LAYER":
                    layer = words[position + 1]
                elif words[position] == "RECT":
                    shapes.append((layer, tuple(float(value) for value in words[position + 1:position + 5])))
                position += 1
            pins[name] = {"direction": direction, "use": use, "shapes": shapes}
        elif inside and word == "END" and position + 1 < len(words) and words[position + 1] == top:
            break
        position += 1
    if size is None:
        raise CheckError(f"{path}: no macro {top} with a size")
    return size, pins


def compare_grades(lef_size, lef_pins, other_path, top, failures):
    """Hold the abstract to another grade's, with the same outline and pin shapes."""
    other_size, other_pins = read_lef(other_path, top)
    print(f"other grade's abstract {other_path}")
    if any(abs(a - b) > 0.0005 for a, b in zip(lef_size, other_size)):
        failures.append(f"outline {lef_size[0]} x {lef_size[1]}, other grade {other_size[0]} x {other_size[1]}")
    names = set(lef_pins) | set(other_pins)
    differing = []
    for name in sorted(names):
        mine = lef_pins.get(name)
        theirs = other_pins.get(name)
        if mine is None or theirs is None:
            differing.append(f"{name} only in {'the other grade' if mine is None else 'this grade'}")
            continue
        if (mine["direction"], mine["use"]) != (theirs["direction"], theirs["use"]):
            differing.append(f"{name}: direction or use differs")
        elif sorted(mine["shapes"]) != sorted(theirs["shapes"]):
            differing.append(f"{name}: shapes differ")
    print(f"  {len(names)} pins compared with the other grade, {len(differing)} differ")
    for line in differing[:20]:
        failures.append(f"other grade: {line}")


def transform(point, orient, origin):
    x, y = point
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in table:
        raise CheckError(f"pin orientation {orient} not understood")
    tx, ty = table[orient]
    return tx + origin[0], ty + origin[1]


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path, errors="replace") as handle:
        inside = False
        record = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside:
                record += words
                if record[-1] == ";":
                    parse_def_pin(record, pins, path)
                    record = []
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise CheckError(f"{path}: no PINS section")
    return units, die, pins


def parse_def_pin(words, pins, path):
    name = words[1]
    direction = use = None
    shapes = []
    place = None
    layer_boxes = []
    position = 2
    while position < len(words):
        word = words[position]
        if word == "DIRECTION":
            direction = words[position + 1]
        elif word == "USE":
            use = words[position + 1]
        elif word == "PORT":
            if layer_boxes and place:
                shapes += place_boxes(layer_boxes, place)
            layer_boxes = []
            place = None
        elif word == "LAYER":
            numbers = [int(value) for value in words[position + 2:position + 12] if re.fullmatch(r"-?\d+", value)][:4]
            layer_boxes.append((words[position + 1], numbers))
        elif word in ("FIXED", "PLACED", "COVER"):
            place = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
        position += 1
    if layer_boxes and place:
        shapes += place_boxes(layer_boxes, place)
    if not shapes:
        raise CheckError(f"{path}: pin {name} has no placed shape")
    pins[name] = {"direction": direction, "use": use, "shapes": shapes}


def place_boxes(layer_boxes, place):
    x, y, orient = place
    placed = []
    for layer, (x0, y0, x1, y1) in layer_boxes:
        ax, ay = transform((x0, y0), orient, (x, y))
        bx, by = transform((x1, y1), orient, (x, y))
        placed.append((layer, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))
    return placed


# Netlist and constraints

def netlist_ports(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    for statement in body.split(";"):
        declared = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$",
                            statement, re.S)
        if not declared:
            continue
        direction = declared.group(1).upper()
        width = abs(int(declared.group(3)) - int(declared.group(4))) + 1 if declared.group(2) else 1
        for name in declared.group(5).split(","):
            ports[name.strip().lstrip("\\")] = (direction, width)
    if not ports:
        raise CheckError(f"{path}: {top} declares no port")

    # Ports whose net reaches no cell
    connected = set()
    for net in re.findall(r"\.\w+\s*\(\s*(\\?[^\s()]+)\s*\)", body):
        connected.add(net.lstrip("\\"))
    for left, right in re.findall(r"\bassign\s+([^=]+)=([^;]+)", text):
        connected.update(word.strip().lstrip("\\") for word in re.split(r"[\s{},~&|^]+", left + " " + right) if word)
    return ports, connected


def net_names(value):
    """Nets of a pin connection, a bus concatenation included."""
    value = value.strip()
    if value.startswith("{"):
        value = value[1:-1]
    names = []
    for word in re.findall(r"\\\S+|[^\s,{}]+", value):
        word = word.lstrip("\\")
        if not re.match(r"^\d+'[bhd]", word):
            names.append(word)
    return names


def register_bounded(path, top, ports, clock_ports):
    """Paths from an input to a macro pin, or from a macro pin to an output,
    that pass no register on the way."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {top}")
    drivers = {}
    loads = defaultdict(list)
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for statement in match.group(1).split(";"):
        found = instance.match(statement)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        if PASSIVE.match(master):
            continue
        pins = re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body)
        outputs = [pin for pin, _ in pins if pin in CELL_OUTPUTS]
        if pins and not outputs:
            raise CheckError(f"{path}: cell {name} ({master}) has no known output pin")
        cells[name] = master
        for pin, value in pins:
            for net in net_names(value):
                if pin in CELL_OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    if not cells:
        raise CheckError(f"{path}: {top} holds no cell")
    inputs_of = defaultdict(list)
    outputs_of = defaultdict(list)
    for net, sinks in loads.items():
        for name, pin in sinks:
            inputs_of[name].append(net)
    for net, name in drivers.items():
        outputs_of[name].append(net)

    found_paths = []
    bits = []
    for base, (direction, width) in ports.items():
        names = [base] if width == 1 else [f"{base}[{index}]" for index in range(width)]
        bits.extend((bit, direction) for bit in names)

    # Trace each data input forward through logic to the first register or macro
    for bit, direction in bits:
        if direction != "INPUT" or split_bit(bit)[0] in clock_ports:
            continue
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            for name, pin in loads.get(net, []):
                master = cells[name]
                if MACRO.match(master):
                    found_paths.append(f"input {bit} reaches macro {name} pin {pin} through no register")
                elif not REGISTER.match(master) and name not in seen:
                    seen.add(name)
                    stack.extend(outputs_of[name])

    # Trace each output back through logic to the first register or macro
    for bit, direction in bits:
        if direction != "OUTPUT":
            continue
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            name = drivers.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            master = cells[name]
            if MACRO.match(master):
                found_paths.append(f"output {bit} is driven from macro {name} through no register")
            elif not REGISTER.match(master):
                stack.extend(inputs_of[name])
    macros = sum(1 for master in cells.values() if MACRO.match(master))
    registers = sum(1 for master in cells.values() if REGISTER.match(master))
    print(f"  netlist: {len(cells)} cells, {registers} registers and clock gates, {macros} macros; "
          f"paths between a port and a macro with no register on them: {len(found_paths)}")
    return found_paths


SDC_COMMAND = re.compile(r"^(set_input_delay|set_output_delay|set_case_analysis|set_false_path|set_max_delay|create_clock)\b")


def read_port_sdc(path):
    """Clocks of each port's delays, ports held constant, ports without hold, clock ports,
    and ports bounded by a maximum delay alone."""
    text = read_text(path).replace("\\\n", " ")
    clocks = defaultdict(set)
    constant = set()
    no_hold = set()
    bounded = set()
    clock_ports = {}
    inner = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if re.search(r"\bget_(pins|cells|nets)\b", line):
            inner.append(line[:80])
        match = SDC_COMMAND.match(line)
        if not match:
            continue
        command = match.group(1)
        ports = [name for group in re.findall(r"get_ports\s+\{([^}]*)\}", line) for name in group.split()]
        if command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]", line)
            if not clock:
                raise CheckError(f"{path}: a port delay without a clock: {line[:80]}")
            for port in ports:
                clocks[port].add(clock.group(1).strip())
        elif command == "set_case_analysis":
            constant.update(ports)
        elif command == "set_false_path" and "-hold" in line and "-to" not in line:
            no_hold.update(ports)
        elif command == "set_max_delay" and "-to" not in line:
            bounded.update(ports)
        elif command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            for port in ports:
                clock_ports[port] = name.group(1) if name else port
    if inner:
        raise CheckError(f"{path}: names pins, cells or nets inside the block: {inner[0]}")
    if not clocks or not clock_ports:
        raise CheckError(f"{path}: no clock or no port delay")
    return clocks, constant, no_hold, clock_ports, bounded


# Checks

def compare_ports(views, failures):
    reference_name, reference = views[0]
    print(f"ports: {sum(width for _, width in reference.values())} bits in {len(reference)} ports "
          f"({reference_name})")
    for name, ports in views[1:]:
        missing = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        differ = sorted(port for port in set(reference) & set(ports) if reference[port] != ports[port])
        for port in missing:
            failures.append(f"{name}: no port {port}")
        for port in extra:
            failures.append(f"{name}: port {port} is not in {reference_name}")
        for port in differ:
            failures.append(f"{name}: {port} is {ports[port]}, {reference_name} has {reference[port]}")
        state = "agree" if not (missing or extra or differ) else \
            f"{len(missing)} missing, {len(extra)} extra, {len(differ)} differ"
        print(f"  {name}: {state}")


def compare_lef_def(lef_size, lef_pins, def_data, failures):
    units, die, def_pins = def_data
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"outline: abstract {lef_size[0]:.3f} x {lef_size[1]:.3f} um, routed database "
          f"{width:.3f} x {height:.3f} um")
    if (die[0], die[1]) != (0, 0):
        failures.append(f"routed database: die starts at ({die[0]}, {die[1]}), not at the origin")
    if round(lef_size[0] * units) != die[2] - die[0] or round(lef_size[1] * units) != die[3] - die[1]:
        failures.append("abstract: size differs from the routed database's die")

    moved = 0
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            failures.append(f"pin {name} is only in the {'abstract' if name in lef_pins else 'routed database'}")
            continue
        lef_shapes = sorted((layer, tuple(round(value * units) for value in box))
                            for layer, box in lef_pins[name]["shapes"])
        def_shapes = sorted((layer, tuple(box)) for layer, box in def_pins[name]["shapes"])
        if lef_shapes != def_shapes:
            moved += 1
            if moved <= 10:
                failures.append(f"pin {name}: abstract shapes {lef_shapes[:2]} differ from the routed "
                                f"database's {def_shapes[:2]}")
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            failures.append(f"pin {name}: direction {lef_pins[name]['direction']} in the abstract, "
                            f"{def_pins[name]['direction']} in the routed database")
    if moved > 10:
        failures.append(f"{moved} pins in all differ between the abstract and the routed database")
    shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
    print(f"  {len(lef_pins)} pins with {shapes} shapes compared, {moved} differ")


def check_l2_heights(lef_size, lef_pins, units, failures):
    bits = defaultdict(dict)
    for name, pin in lef_pins.items():
        match = L2_BIT.match(name)
        if match:
            bits[match.group(2)][(match.group(1), int(match.group(3)))] = pin["shapes"]
    if not bits:
        failures.append("abstract: no l2_w_* or l2_e_* pin")
        return
    right = round(lef_size[0] * units)
    heights = []
    bad = 0
    # The crossing takes the data bits first and the control bits after them
    for field in sorted(bits, key=lambda field: (field != "data", field)):
        pins = bits[field]
        width = 1 + max(index for _, index in pins)
        for index in range(width):
            west = pins.get(("w", index))
            east = pins.get(("e", index))
            if not west or not east:
                failures.append(f"l2 {field}[{index}]: {'west' if not west else 'east'} pin is missing")
                bad += 1
                continue
            west_box = [round(value * units) for value in west[0][1]]
            east_box = [round(value * units) for value in east[0][1]]
            if min(round(box[0] * units) for _, box in west) != 0:
                failures.append(f"l2_w_{field}[{index}] is not on the west edge")
                bad += 1
            if max(round(box[2] * units) for _, box in east) != right:
                failures.append(f"l2_e_{field}[{index}] is not on the east edge")
                bad += 1
            if (west_box[1], west_box[3]) != (east_box[1], east_box[3]):
                failures.append(f"l2 {field}[{index}]: west pin at y {west_box[1] / units:.3f} um, "
                                f"east pin at y {east_box[1] / units:.3f} um")
                bad += 1
            heights.append((f"{field}[{index}]", (west_box[1] + west_box[3]) / 2 / units))
    rising = all(b[1] > a[1] for a, b in zip(heights, heights[1:]))
    falling = all(b[1] < a[1] for a, b in zip(heights, heights[1:]))
    if not (rising or falling):
        for a, b in zip(heights, heights[1:]):
            if (b[1] > a[1]) != (heights[-1][1] > heights[0][1]):
                failures.append(f"l2 bit order breaks between {a[0]} at {a[1]:.3f} um and {b[0]} at {b[1]:.3f} um")
                break
    fields = sorted(bits, key=lambda field: (field != "data", field))
    print(f"l2 crossing: {len(heights)} bits, {', '.join(f'{field} {1 + max(i for _, i in bits[field])}' for field in fields)}, "
          f"from y {heights[0][1]:.3f} to {heights[-1][1]:.3f} um, "
          f"{'in bit order' if rising or falling else 'out of bit order'}, {bad} faults")


def check_arcs(name, pins, connected, func, shift, failures, macro_bits=()):
    func_clocks, func_constant, no_hold, clock_ports, bounded = func
    shift_clocks = shift[0]
    missing = []
    unread = []
    foreign = []
    through = 0
    counted = defaultdict(int)
    asynchronous = {}
    through_macro = 0
    for bit, (direction, arcs) in sorted(pins.items()):
        base, _ = split_bit(bit)
        if base in clock_ports:
            continue
        related = defaultdict(set)
        for pin, kind in arcs:
            related[kind].add(pin)
        if bit in macro_bits and arcs:
            through_macro += 1
            failures.append(f"{name}: the arcs of {bit} pass through a macro")

        # Asynchronous inputs are bounded by a maximum delay, not by a clock
        if bit in bounded and bit not in func_clocks:
            reached = sorted(pin for kind in SETUP_TYPES for pin in related[kind] if pin in clock_ports)
            if not reached:
                missing.append(f"{bit}: no setup or recovery arc to any clock")
            else:
                counted["setup"] += 1
                asynchronous[bit] = reached
            if bit in no_hold:
                counted["hold exempt"] += 1
            elif not any(pin in clock_ports for kind in HOLD_TYPES for pin in related[kind]):
                missing.append(f"{bit}: no hold or removal arc")
            else:
                counted["hold"] += 1
            continue

        # Scan and test inputs take their clock from the shift mode
        clocks = shift_clocks.get(bit, set()) if bit in func_constant else func_clocks.get(bit, set())
        if not clocks:
            missing.append(f"{bit} has no clock in the constraints")
            continue
        if direction == "input":
            if bit not in connected:
                unread.append(bit)
                if arcs:
                    missing.append(f"{bit} reaches no cell in the netlist but has arcs")
                continue
            for clock in sorted(clocks):
                clock_port = [port for port, created in clock_ports.items() if created == clock]
                if not clock_port:
                    missing.append(f"{bit}: clock {clock} has no port")
                    continue
                setup = any(clock_port[0] in related[kind] for kind in SETUP_TYPES)
                hold = any(clock_port[0] in related[kind] for kind in HOLD_TYPES)
                if not setup:
                    missing.append(f"{bit}: no setup arc to {clock_port[0]}")
                else:
                    counted["setup"] += 1
                if bit in no_hold:
                    counted["hold exempt"] += 1
                elif not hold:
                    missing.append(f"{bit}: no hold arc to {clock_port[0]}")
                else:
                    counted["hold"] += 1
            if any(kind == "combinational" for _, kind in arcs):
                foreign.append(f"{bit} has a combinational arc")
        else:
            for clock in sorted(clocks):
                clock_port = [port for port, created in clock_ports.items() if created == clock]
                if not clock_port:
                    missing.append(f"{bit}: clock {clock} has no port")
                    continue
                late = any(clock_port[0] in related[kind] for kind in OUTPUT_TYPES)
                early = any(clock_port[0] in related[kind + " early"] for kind in OUTPUT_TYPES)
                if not late and not early:
                    missing.append(f"{bit}: no arc from {clock_port[0]}")
                elif not (late and early):
                    missing.append(f"{bit}: no {'late' if early else 'early'} arc from {clock_port[0]}")
                else:
                    counted["clock to output"] += 1
            if L2_BIT.match(bit):
                for pin, kind in arcs:
                    if pin.startswith("l2_w_"):
                        through += 1
                        failures.append(f"{name}: arc {kind} from {pin} through the block to {bit}")
            sources = {pin for pin, _ in arcs if pin not in clock_ports}
            if sources:
                foreign.append(f"{bit} has arcs from {', '.join(sorted(sources)[:3])}")
    for line in missing[:20]:
        failures.append(f"{name}: {line}")
    if len(missing) > 20:
        failures.append(f"{name}: {len(missing)} arcs missing in all")
    for line in foreign[:20]:
        failures.append(f"{name}: {line}")
    print(f"  {name}: setup {counted['setup']}, hold {counted['hold']} "
          f"(exempt by the constraints {counted['hold exempt']}), clock to output {counted['clock to output']}, "
          f"l2 arcs through the block {through}, arcs through a macro {through_macro}, "
          f"unread inputs {len(unread)}, missing {len(missing)}")
    for bit, reached in sorted(asynchronous.items()):
        print(f"    {bit}: bounded by a maximum delay, arcs to {', '.join(reached)}")
    return unread


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract, timing models, netlist and routed DEF to each other")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--top", default="gourdon_mlaa")
    parser.add_argument("--same-as", metavar="LEF", help="another grade's abstract, whose outline and pins must match")
    args = parser.parse_args()

    failures = []
    try:
        print(f"netlist {args.netlist}")
        netlist, connected = netlist_ports(args.netlist, args.top)
        print(f"abstract {args.lef}")
        lef_size, lef_pins = read_lef(args.lef, args.top)
        print(f"routed database {args.def_file}")
        def_data = read_def(args.def_file)
        func = read_port_sdc(args.func_sdc)
        shift = read_port_sdc(args.shift_sdc)
        print(f"constraints {args.func_sdc}, {args.shift_sdc}: clocks "
              f"{', '.join(f'{clock} on {port}' for port, clock in sorted(func[3].items()))}")

        signal = lambda pins: [(pin, data["direction"]) for pin, data in pins.items()
                               if data["use"] not in ("POWER", "GROUND")]
        views = [("netlist", netlist),
                 ("abstract", port_shape(signal(lef_pins), args.lef)),
                 ("routed database", port_shape(signal(def_data[2]), args.def_file))]
        models = []
        for entry in args.liberty:
            corner, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--liberty {entry}: give CORNER=FILE")
            print(f"timing model {corner} {path}")
            cell, widths = liberty_cell(path, args.top)
            pins, power, shape = liberty_ports(path, cell, widths)
            views.append((f"timing model {corner}", {port: (direction.upper(), width)
                                                     for port, (direction, width) in shape.items()}))
            models.append((corner, pins, power))

        compare_ports(views, failures)
        lef_power = sorted(pin for pin, data in lef_pins.items() if data["use"] in ("POWER", "GROUND"))
        def_power = sorted(pin for pin, data in def_data[2].items() if data["use"] in ("POWER", "GROUND"))
        print(f"supply pins: abstract {' '.join(lef_power)}, routed database {' '.join(def_power)}")
        if not lef_power or lef_power != def_power:
            failures.append("supply pins of the abstract and the routed database differ or are missing")
        for corner, _, power in models:
            if power != lef_power:
                failures.append(f"timing model {corner}: supply pins {power}, abstract {lef_power}")

        compare_lef_def(lef_size, lef_pins, def_data, failures)
        if args.same_as:
            compare_grades(lef_size, lef_pins, args.same_as, args.top, failures)
        check_l2_heights(lef_size, lef_pins, def_data[0], failures)

        print("arcs:")
        macro_paths = register_bounded(args.netlist, args.top, netlist, func[3])
        for line in macro_paths[:20]:
            failures.append(f"netlist: {line}")
        macro_bits = {line.split()[1] for line in macro_paths}
        for corner, pins, _ in models:
            unread = check_arcs(f"timing model {corner}", pins, connected, func, shift, failures, macro_bits)
        if unread:
            print(f"  inputs that reach no cell, so need no arc: {', '.join(unread[:4])}"
                  f"{' and more' if len(unread) > 4 else ''}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"  failed: {failure}")
    print("check_views: " + ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
