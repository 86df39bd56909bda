#!/usr/bin/env python3
# L2 crossing check

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

DATA_BITS = 512
CTRL_BITS = 64
CLOCK_PORT = "clk_l2"
CROSSING_LAYER = "M6"

# Wiring below the crossing layer is pin access only if it stays this close to
# the outline of a cell on the net.
ACCESS_REACH_UM = 2.0

SCAN_PINS = {"SI", "SE"}
FLOP_DATA_PINS = {"D"}
FLOP_OUTPUT_PINS = {"Q": False, "QN": True}


class CheckError(Exception):
    pass


# LEF

def read_lef(paths):
    layers = []
    vias = {}
    cells = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                kind = None
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1]
                    if inner[:2] == ["END", name]:
                        break
                layers.append((name, kind))
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                via_layers = []
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:1] == ["LAYER"]:
                        via_layers.append(inner[1].rstrip(";"))
                    if inner[:2] == ["END", name]:
                        break
                vias[name] = via_layers
            elif words[0] == "MACRO":
                name = words[1]
                cell = {"size": None, "pins": {}}
                pin = None
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if not inner:
                        continue
                    if inner[0] == "SIZE":
                        cell["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[0] == "PIN":
                        pin = inner[1]
                        cell["pins"][pin] = None
                    elif inner[0] == "DIRECTION" and pin:
                        cell["pins"][pin] = inner[1]
                    elif inner[:2] == ["END", pin]:
                        pin = None
                    elif inner[:2] == ["END", name]:
                        break
                cells[name] = cell
    routing = [name for name, kind in layers if kind == "ROUTING"]
    if not routing:
        raise CheckError("no routing layer in the LEF files")
    return routing, vias, cells


# Liberty, read only to tell buffers and inverters from other cells

def group_end(text, start):
    """Index after the brace that closes the group opened just before start."""
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise CheckError("Liberty group is not closed")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return position


def read_liberty(paths):
    functions = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            end = group_end(text, match.end())
            body = text[match.end():end]
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():group_end(body, pin.end())]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1).replace(" ", "") if function else None)
            functions[match.group(1)] = (sequential, pins)
    if not functions:
        raise CheckError("no cell in the Liberty files")
    return functions


def buffer_kind(master, liberty):
    """'buffer', 'inverter' or None for a cell of one input and one output."""
    if master not in liberty:
        return None
    sequential, pins = liberty[master]
    if sequential:
        return None
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0][1] or ""
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'", f"!({inputs[0]})"):
        return "inverter"
    return None


# Verilog netlist

def verilog_statements(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    if "`" in text:
        raise CheckError(f"{path}: compiler directives are not expected in a netlist")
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
    if "".join(statement).strip():
        yield "".join(statement).strip()


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}:,()=.])")


def tokens_of(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"netlist: cannot read '{text[position:position + 40]}'")
            break
        found.append(match.group(1))
        position = match.end()
    return found


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.read(path, top)

    def canonical(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        return root

    def expand(self, tokens):
        """Bit names of an expression, most significant first."""
        bits = []
        position = 0

        def item():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                inner = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    inner += item()
                position += 1
                return inner
            if "'" in token:
                position += 1
                width, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "").lower()
                if base == "b":
                    text = digits
                elif base == "h":
                    text = "".join(format(int(c, 16), "04b") if c not in "xz" else c * 4 for c in digits)
                elif base == "o":
                    text = "".join(format(int(c, 8), "03b") if c not in "xz" else c * 3 for c in digits)
                else:
                    text = format(int(digits), "b")
                text = text.rjust(int(width), "0")[-int(width):]
                return [f"1'b{c}" for c in text]
            name = token[1:] if token.startswith("\\") else token
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                else:
                    low = high
                    position += 3
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            if name in self.ranges and self.ranges[name] is not None:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            bits += item()
        return bits

    def read(self, path, top):
        inside = None
        modules = []
        for statement in verilog_statements(path):
            while statement.startswith("endmodule"):
                inside = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            tokens = tokens_of(statement)
            head = tokens[0]
            if head == "module":
                name = tokens[1].lstrip("\\")
                modules.append(name)
                inside = name
                continue
            if inside != top:
                continue
            if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                rest = tokens[1:]
                bounds = None
                if rest and rest[0] == "[":
                    bounds = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in (token.lstrip("\\") for token in rest if token != ","):
                    if head in ("input", "output", "inout"):
                        self.ports[name] = head
                    if bounds or name not in self.ranges:
                        self.ranges[name] = bounds
                continue
            if head == "assign":
                split = tokens.index("=")
                left = self.expand(tokens[1:split])
                right = self.expand(tokens[split + 1:])
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths: {statement[:80]}")
                for target, source in zip(left, right):
                    self.alias[self.canonical(target)] = self.canonical(source)
                continue
            self.read_instance(path, tokens, statement)
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        if len(modules) > 1:
            raise CheckError(f"{path}: {len(modules)} modules; a flat netlist is expected")
        if inside is not None:
            raise CheckError(f"{path}: module {inside} has no endmodule")
        if not self.instances:
            raise CheckError(f"{path}: no instance in {top}")

    def read_instance(self, path, tokens, statement):
        if len(tokens) < 4 or tokens[1] == "#" or tokens[2] != "(":
            raise CheckError(f"{path}: statement not understood: {statement[:80]}")
        master = tokens[0].lstrip("\\")
        name = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise CheckError(f"{path}: connection not understood in {name}: {statement[:80]}")
            pin = tokens[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = self.expand(tokens[position + 3:end - 1])
            position = end
        if tokens[-1] != ")":
            raise CheckError(f"{path}: instance {name} not closed")
        self.instances[name] = (master, pins)

    def connectivity(self, cells):
        """Net bit -> list of (instance, pin, direction); ports as ('PIN', name, direction)."""
        loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            lef_pins = cells[master]["pins"] if master in cells else {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    direction = lef_pins.get(pin)
                    loads[self.canonical(bits[0])].append((name, pin, direction))
                    continue
                for offset, bit in enumerate(bits):
                    index = len(bits) - 1 - offset
                    direction = lef_pins.get(f"{pin}[{index}]", lef_pins.get(pin))
                    loads[self.canonical(bit)].append((name, f"{pin}[{index}]", direction))
        for port, direction in self.ports.items():
            bounds = self.ranges.get(port)
            if bounds is None:
                bits = [port]
            else:
                high, low = bounds
                step = -1 if high >= low else 1
                bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
            for bit in bits:
                loads[self.canonical(bit)].append(("PIN", bit, direction.upper()))
        return loads


# DEF

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
            "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES",
            "PROPERTYDEFINITIONS")


def def_statements(path):
    """(section, tokens) for each statement of the file."""
    section = None
    tokens = []
    ended = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None and words[:2] == ["END", "DESIGN"]:
                ended = True
                break
            if section and words == ["END", section]:
                if tokens:
                    raise CheckError(f"{path}: {section} ends inside a statement")
                section = None
                continue
            if section is None and not tokens and words == ["PROPERTYDEFINITIONS"]:
                section = words[0]
                continue
            for word in words:
                if word.endswith(";") and word != ";":
                    tokens.append(word[:-1])
                    word = ";"
                if word != ";":
                    tokens.append(word)
                    continue
                if not tokens:
                    continue
                yield section, tokens
                if section is None and tokens[0] in SECTIONS:
                    section = tokens[0]
                tokens = []
    if tokens or section or not ended:
        raise CheckError(f"{path}: file ends inside {section or 'a statement'} or has no END DESIGN")


def undo_escapes(name):
    return name.replace("\\", "")


ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Layout:
    def __init__(self, path, cells, vias, routing_layers, interesting):
        self.units = None
        self.die = None
        self.vias = dict(vias)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of_pin = {}
        self.routing_layers = routing_layers
        self.read(path, cells, interesting)

    def read(self, path, cells, interesting):
        seen = set()
        for section, tokens in def_statements(path):
            if section is None:
                if tokens[0] == "UNITS":
                    self.units = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    points = self.points(tokens[1:])
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif tokens[0] in SECTIONS:
                    seen.add(tokens[0])
                continue
            seen.add(section)
            if section not in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                continue
            if tokens[0] != "-":
                raise CheckError(f"{path}: unexpected text in {section}: {' '.join(tokens[:6])}")
            if section == "VIAS":
                self.read_via(tokens)
            elif section == "COMPONENTS":
                self.read_component(path, tokens, cells)
            elif section == "PINS":
                self.read_pin(path, tokens)
            elif section in ("NETS", "SPECIALNETS"):
                self.read_net(path, section, tokens, interesting)
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in seen:
                raise CheckError(f"{path}: no {needed} section")
        if self.units is None or self.die is None:
            raise CheckError(f"{path}: no UNITS or DIEAREA")

    @staticmethod
    def points(tokens):
        values = [token for token in tokens if token not in ("(", ")")]
        return [(int(values[i]), int(values[i + 1])) for i in range(0, len(values) - 1, 2)]

    def read_via(self, tokens):
        name = tokens[1]
        layers = []
        for position, token in enumerate(tokens):
            if token == "+" and tokens[position + 1] == "LAYERS":
                layers = tokens[position + 2:position + 5]
            elif token == "+" and tokens[position + 1] in ("RECT", "POLYGON"):
                layers.append(tokens[position + 2])
        self.vias[name] = layers

    def read_component(self, path, tokens, cells):
        name = undo_escapes(tokens[1])
        master = tokens[2]
        location = None
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[position - 1] == "+":
                location = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
        outline = None
        if location and master in cells and cells[master]["size"]:
            width, height = (round(value * self.units) for value in cells[master]["size"])
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outline = (x, y, x + width, y + height)
        self.components[name] = (master, location, outline)

    def read_pin(self, path, tokens):
        name = undo_escapes(tokens[1])
        shapes = []
        layer = None
        rect = None
        for position, token in enumerate(tokens):
            if token != "+":
                continue
            keyword = tokens[position + 1]
            if keyword == "LAYER":
                layer = tokens[position + 2]
                start = position + 3
                if tokens[start] == "MASK":
                    start += 2
                rect = self.points(tokens[start:start + 8])
            elif keyword in ("PLACED", "FIXED", "COVER") and rect:
                x, y = int(tokens[position + 3]), int(tokens[position + 4])
                transform = ORIENTATIONS[tokens[position + 6]]
                corners = [transform(px, py) for px, py in rect]
                xs = [x + px for px, _ in corners]
                ys = [y + py for _, py in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                rect = None
        self.pins[name] = shapes

    def read_net(self, path, section, tokens, interesting):
        name = undo_escapes(tokens[1])
        connections = []
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            owner = undo_escapes(tokens[position + 1])
            pin = undo_escapes(tokens[position + 2])
            connections.append((owner, pin))
            position = tokens.index(")", position) + 1
        if not any(owner in interesting for owner, _ in connections):
            return
        uses = [tokens[i + 1] for i in range(position, len(tokens) - 1) if tokens[i] == "USE"]
        if section == "SPECIALNETS" and set(uses) & {"POWER", "GROUND"}:
            return
        routes = self.read_routes(path, name, tokens[position:], section == "SPECIALNETS")
        if name in self.nets:
            old_connections, old_routes = self.nets[name]
            connections = old_connections + connections
            routes = old_routes + routes
        self.nets[name] = (connections, routes)
        for owner, pin in connections:
            self.net_of_pin[(owner, pin)] = name

    def read_routes(self, path, net, tokens, special):
        """Wires and patches as (kind, layer, (x0, y0), (x1, y1)), vias as ('via', layers, (x, y))."""
        shapes = []
        position = 0
        layer = None
        last = None
        last_kind = "start"

        def fail(reason):
            raise CheckError(f"{path}: net {net}: {reason} at '{' '.join(tokens[position:position + 6])}'")

        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                keyword = tokens[position + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer, position = self.route_start(tokens, position + 2, special)
                    last, last_kind = None, "start"
                    continue
                # skip attributes that carry no wiring
                position += 2
                while position < len(tokens) and tokens[position] != "+":
                    if tokens[position] == "NEW":
                        fail("wiring after an attribute")
                    position += 1
                continue
            if token == "NEW":
                layer, position = self.route_start(tokens, position + 1, special)
                last, last_kind = None, "start"
                continue
            if layer is None:
                fail("text outside a route")
            if token == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                end = tokens.index(")", position)
                if end - position not in (3, 4):
                    fail("point not understood")
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                if last is not None and point != last and last_kind in ("point", "via"):
                    shapes.append(("wire", layer, last, point))
                last = point
                last_kind = "point"
                position = end + 1
                continue
            if token == "MASK":
                position += 2
                continue
            if token == "RECT":
                values = [int(value) for value in tokens[position + 2:position + 6]]
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    fail("rectangle not understood")
                if last is None:
                    fail("rectangle without a point")
                shapes.append(("patch", layer, (last[0] + values[0], last[1] + values[1]),
                               (last[0] + values[2], last[1] + values[3])))
                position += 7
                continue
            if token == "VIRTUAL":
                point = (int(tokens[position + 2]), int(tokens[position + 3]))
                last = point
                last_kind = "virtual"
                position += 5
                continue
            if token in self.vias:
                if last is None:
                    fail("via without a point")
                via_layers = [name for name in self.vias[token] if name in self.routing_layers]
                cut_layers = [name for name in self.vias[token] if name not in self.routing_layers]
                shapes.append(("via", tuple(via_layers + cut_layers), last))
                others = [name for name in via_layers if name != layer]
                if others:
                    layer = others[0]
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTATIONS:
                    position += 1
                last_kind = "via"
                continue
            fail("unknown item")
        return shapes

    def route_start(self, tokens, position, special):
        layer = tokens[position]
        if layer not in self.routing_layers:
            raise CheckError(f"unknown routing layer {layer}")
        position += 1
        if special and tokens[position].isdigit():
            position += 1
        while tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "SHAPE", "+"):
            if tokens[position] == "+":
                position += 1
                continue
            position += 1 if tokens[position] == "TAPER" else 2
        return layer, position


# Checks

def within(point, outline, reach):
    x, y = point
    return (outline[0] - reach <= x <= outline[2] + reach and
            outline[1] - reach <= y <= outline[3] + reach)


def covered(start, end, outlines, reach):
    """Whether every point of a straight wire lies within reach of some outline."""
    if start[0] != end[0] and start[1] != end[1]:
        return any(within(start, o, reach) and within(end, o, reach) for o in outlines)
    axis = 0 if start[1] == end[1] else 1
    low, high = sorted((start[axis], end[axis]))
    across = start[1 - axis]
    spans = []
    for outline in outlines:
        if outline[1 - axis] - reach <= across <= outline[3 - axis] + reach:
            spans.append((outline[axis] - reach, outline[2 + axis] + reach))
    position = low
    for span_low, span_high in sorted(spans):
        if span_low > position:
            break
        position = max(position, span_high)
    return position >= high


def main():
    parser = argparse.ArgumentParser(description="Two flops a bit across the block, pins aligned, wires on M6")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF files")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of buffers, inverters and flops")
    parser.add_argument("--top", default="gourdon_mlaa")
    args = parser.parse_args()

    failures = []
    for path in [args.netlist, args.def_file] + args.lef + args.liberty:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path}: missing or empty")
    if not args.lef or not args.liberty:
        failures.append("LEF and Liberty files are needed")
    if not failures:
        try:
            check(args, failures)
        except CheckError as error:
            failures.append(str(error))
        except (OSError, ValueError, IndexError, KeyError) as error:
            failures.append(f"{type(error).__name__}: {error}")
    for failure in failures[:40]:
        print(f"  failed: {failure}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    print("check_l2_crossing: " + ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


def check(args, failures):
    print(f"reading {len(args.lef)} LEF and {len(args.liberty)} Liberty files")
    routing, vias, cells = read_lef(args.lef)
    if CROSSING_LAYER not in routing:
        raise CheckError(f"no layer {CROSSING_LAYER} in the LEF files")
    liberty = read_liberty(args.liberty)

    print(f"reading netlist {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    loads = netlist.connectivity(cells)
    pin_net = {}
    for net, members in loads.items():
        for owner, pin, _ in members:
            pin_net[(owner, pin)] = net
    print(f"  {len(netlist.instances)} instances, {len(netlist.ports)} ports")

    def is_sequential(master):
        return master in liberty and liberty[master][0]

    def sinks(net):
        return [(owner, pin) for owner, pin, direction in loads[net] if direction == "INPUT" and owner != "PIN"]

    def drivers(net):
        return [(owner, pin) for owner, pin, direction in loads[net] if direction == "OUTPUT" and owner != "PIN"] + \
               [(owner, pin) for owner, pin, direction in loads[net] if owner == "PIN" and direction == "INPUT"]

    def output_pin(instance):
        master, pins = netlist.instances[instance]
        outputs = [pin for pin in pins if cells.get(master, {"pins": {}})["pins"].get(pin) == "OUTPUT" and pins[pin]]
        return outputs[0] if len(outputs) == 1 else None

    def input_pin(instance):
        master, pins = netlist.instances[instance]
        inputs = [pin for pin in pins if liberty[master][1].get(pin, (None,))[0] == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def scan_port(name):
        return name.split("[")[0] == "scan_out"

    def scan_only(owner, pin, depth=0):
        """A load that leads only to scan pins and scan outputs, directly or through buffers."""
        master = netlist.instances[owner][0]
        if pin in SCAN_PINS and is_sequential(master):
            return True
        if depth > 8 or buffer_kind(master, liberty) is None:
            return False
        out = output_pin(owner)
        if out is None:
            return False
        real, scan, ports = split_loads(pin_net[(owner, out)], depth + 1)
        return not real and (scan or ports) and all(scan_port(port) for port in ports)

    def split_loads(net, depth=0):
        real = []
        scan = []
        for owner, pin in sinks(net):
            (scan if scan_only(owner, pin, depth) else real).append((owner, pin))
        ports = []
        for owner, name, direction in loads[net]:
            if owner == "PIN" and direction == "OUTPUT":
                (scan if scan_port(name) else ports).append(name)
        return real, scan, ports

    def clock_source(instance):
        master, pins = netlist.instances[instance]
        clock_pins = [pin for pin in pins if pin in ("CLK", "CK", "C")]
        if len(clock_pins) != 1:
            return None, 0, 0
        net = pin_net[(instance, clock_pins[0])]
        inversions = 0
        stages = 0
        while True:
            found = drivers(net)
            if len(found) != 1:
                return None, inversions, stages
            owner, pin = found[0]
            if owner == "PIN":
                return pin, inversions, stages
            kind = buffer_kind(netlist.instances[owner][0], liberty)
            if kind is None or stages > 64:
                return None, inversions, stages
            stages += 1
            inversions += kind == "inverter"
            source = input_pin(owner)
            if source is None:
                return None, inversions, stages
            net = pin_net[(owner, source)]

    # Trace each bit through the netlist
    bits = [(f"l2_w_data[{i}]", f"l2_e_data[{i}]") for i in range(DATA_BITS)] + \
           [(f"l2_w_ctrl[{i}]", f"l2_e_ctrl[{i}]") for i in range(CTRL_BITS)]
    print(f"tracing {len(bits)} bits from the west pins to the east pins")
    paths = []
    bad_paths = Counter()
    flop_masters = Counter()
    buffer_masters = Counter()
    scan_branches = 0
    clock_depths = Counter()
    for index, (west, east) in enumerate(bits):
        reasons = []
        path = None
        try:
            if netlist.ports.get(west.split("[")[0]) != "input" or netlist.ports.get(east.split("[")[0]) != "output":
                raise CheckError("port missing or of the wrong direction")
            west_net = netlist.canonical(west)
            real, scan, ports = split_loads(west_net)
            if len(real) != 1 or scan or ports:
                raise CheckError(f"west pin has {len(real)} loads")
            buffer_in, _ = real[0]
            if buffer_kind(netlist.instances[buffer_in][0], liberty) != "buffer":
                raise CheckError(f"west pin drives {netlist.instances[buffer_in][0]}, not a buffer")
            real, scan, ports = split_loads(pin_net[(buffer_in, output_pin(buffer_in))])
            if len(real) != 1 or scan or ports:
                raise CheckError(f"west buffer has {len(real)} loads")
            first, first_pin = real[0]
            if not is_sequential(netlist.instances[first][0]) or first_pin not in FLOP_DATA_PINS:
                raise CheckError(f"west buffer drives {first}/{first_pin}, not a flop's data pin")
            first_out = output_pin(first)
            middle_net = pin_net[(first, first_out)]
            real, scan, ports = split_loads(middle_net)
            scan_branches += len(scan)
            if len(real) != 1 or ports:
                raise CheckError(f"first flop has {len(real)} loads beside scan")
            second, second_pin = real[0]
            if not is_sequential(netlist.instances[second][0]) or second_pin not in FLOP_DATA_PINS:
                raise CheckError(f"first flop drives {second}/{second_pin}, not a flop's data pin")
            second_out = output_pin(second)
            real, scan, ports = split_loads(pin_net[(second, second_out)])
            scan_branches += len(scan)
            if len(real) != 1 or ports:
                raise CheckError(f"second flop has {len(real)} loads beside scan")
            buffer_out, _ = real[0]
            if buffer_kind(netlist.instances[buffer_out][0], liberty) != "buffer":
                raise CheckError(f"second flop drives {netlist.instances[buffer_out][0]}, not a buffer")
            real, scan, ports = split_loads(pin_net[(buffer_out, output_pin(buffer_out))])
            if real or scan or ports != [east]:
                raise CheckError(f"east buffer drives {ports or 'no port'} and {len(real) + len(scan)} pins")

            # Check the polarity and the clock
            inversions = FLOP_OUTPUT_PINS.get(first_out, None), FLOP_OUTPUT_PINS.get(second_out, None)
            if None in inversions:
                raise CheckError(f"flop outputs {first_out} and {second_out} not understood")
            if sum(inversions) % 2:
                raise CheckError("the two stages invert the bit")
            for flop in (first, second):
                source, clock_inversions, stages = clock_source(flop)
                if source != CLOCK_PORT or clock_inversions % 2:
                    raise CheckError(f"{flop} is clocked from {source or 'logic'}, not {CLOCK_PORT}")
                clock_depths[stages] += 1
                flop_masters[netlist.instances[flop][0]] += 1
            for buffer in (buffer_in, buffer_out):
                buffer_masters[netlist.instances[buffer][0]] += 1
            path = (index, west, east, buffer_in, first, first_out, second, buffer_out)
        except CheckError as error:
            reasons.append(str(error))
        if reasons:
            bad_paths[reasons[0]] += 1
            if sum(bad_paths.values()) <= 10:
                failures.append(f"bit {index} ({west}): {reasons[0]}")
        else:
            paths.append(path)

    flops = {path[4] for path in paths} | {path[6] for path in paths}
    print(f"  bits with exactly two flops and one buffer each side: {len(paths)} of {len(bits)}")
    print(f"  distinct flops {len(flops)}, scan loads beside the path {scan_branches}")
    print(f"  flops: {', '.join(f'{m} {c}' for m, c in flop_masters.most_common())}")
    print(f"  port buffers: {', '.join(f'{m} {c}' for m, c in buffer_masters.most_common())}")
    print(f"  clock buffers from {CLOCK_PORT} to a flop: " +
          ", ".join(f"{depth} levels {count}" for depth, count in sorted(clock_depths.items())))
    if len(paths) != len(bits) or len(flops) != 2 * len(bits):
        failures.append(f"{len(bits) - len(paths)} bits do not have the two-flop path")

    # Read the layout of the crossing cells
    print(f"reading DEF {args.def_file}")
    interesting = set()
    for path in paths:
        interesting.update((path[3], path[4], path[6], path[7]))
    layout = Layout(args.def_file, cells, vias, routing, interesting)
    units = layout.units
    print(f"  {len(layout.components)} components, {len(layout.pins)} pins, {len(layout.nets)} nets of the crossing cells read")

    # Compare the pin heights of each bit on both edges
    aligned = 0
    edge_faults = []
    heights = []
    for index, (west, east) in enumerate(bits):
        west_shapes = layout.pins.get(west, [])
        east_shapes = layout.pins.get(east, [])
        if len(west_shapes) != 1 or len(east_shapes) != 1:
            edge_faults.append(f"{west} or {east} has no single pin shape")
            continue
        w_layer, wx0, wy0, wx1, wy1 = west_shapes[0]
        e_layer, ex0, ey0, ex1, ey1 = east_shapes[0]
        if wx0 != layout.die[0] or ex1 != layout.die[2]:
            edge_faults.append(f"{west} or {east} is not on its edge")
        if wy0 + wy1 == ey0 + ey1:
            aligned += 1
        else:
            edge_faults.append(f"{west} at y {(wy0 + wy1) / 2 / units:.3f} and {east} at {(ey0 + ey1) / 2 / units:.3f}")
        heights.append((wy0 + wy1) / 2)
    steps = [after - before for before, after in zip(heights, heights[1:])]
    rising = all(step > 0 for step in steps)
    falling = all(step < 0 for step in steps)
    print(f"  pins at one height on both edges: {aligned} of {len(bits)}")
    if heights:
        print(f"  west pins from y {min(heights) / units:.3f} to {max(heights) / units:.3f} um, "
              f"{'rising' if rising else 'falling' if falling else 'not'} in bit order, "
              f"least step {min(abs(step) for step in steps) / units if steps else 0:.3f} um")
    failures += edge_faults[:10]
    if len(edge_faults) > 10:
        failures.append(f"{len(edge_faults) - 10} more pin faults")
    if len(heights) != len(bits) or not (rising or falling):
        failures.append("the pins are not in bit order")

    # Hold the stage-to-stage wiring to the crossing layer
    crossing_index = routing.index(CROSSING_LAYER)
    above = set(routing[crossing_index + 1:])
    below = set(routing[:crossing_index])
    reach = round(ACCESS_REACH_UM * units)
    routed = 0
    crossing_lengths = []
    access_lengths = []
    wrong_way = 0
    route_faults = Counter()
    away_layers = Counter()
    longest_away = 0
    for path in paths:
        index, west, east, buffer_in, first, first_out, second, buffer_out = path
        name = layout.net_of_pin.get((first, first_out))
        if name is None:
            route_faults["no net at the first flop's output in the DEF"] += 1
            continue
        connections, shapes = layout.nets[name]
        netlist_members = {(o, p) for o, p, _ in loads[pin_net[(first, first_out)]]}
        if set(connections) != netlist_members:
            route_faults["DEF and netlist connect different pins"] += 1
            continue
        if not shapes:
            route_faults["not routed"] += 1
            continue
        outlines = [layout.components[owner][2] for owner, _ in connections if owner in layout.components]
        if None in outlines or not outlines:
            route_faults["a cell on the net is not placed"] += 1
            continue
        crossing_length = 0
        access_length = 0
        above_shapes = Counter()
        away = []
        for shape in shapes:
            if shape[0] in ("wire", "patch"):
                kind, layer, start, end = shape
                length = abs(end[0] - start[0]) + abs(end[1] - start[1]) if kind == "wire" else 0
                if layer in above:
                    above_shapes[layer] += 1
                elif layer == CROSSING_LAYER:
                    crossing_length += length
                    if start[0] == end[0] and length > reach:
                        wrong_way += 1
                else:
                    access_length += length
                    if kind == "wire":
                        # A wire along a column, such as the scan link past the rows that the
                        # run-table macros keep free, stays within the column's x span.
                        along_column = start[0] == end[0] and any(
                            o[0] - reach <= start[0] <= o[2] + reach for o in outlines)
                        near = along_column or covered(start, end, outlines, reach)
                    else:
                        near = any(within(start, o, reach) and within(end, o, reach) for o in outlines)
                    if not near:
                        away.append((length, layer, start))
            else:
                _, via_layers, point = shape
                if any(layer in above for layer in via_layers):
                    above_shapes["/".join(via_layers)] += 1
                elif any(layer in below for layer in via_layers) and not any(within(point, o, reach) for o in outlines):
                    away.append((0, "/".join(via_layers), point))
        fault = None
        if above_shapes:
            fault = f"wiring above {CROSSING_LAYER}"
            detail = ", ".join(f"{count} on {layer}" for layer, count in sorted(above_shapes.items()))
        elif away:
            fault = f"wiring below {CROSSING_LAYER} away from the pins"
            length, layer, point = max(away)
            away_layers.update(layer for _, layer, _ in away)
            longest_away = max(longest_away, length)
            detail = (f"{len(away)} wires and vias, the longest {length / units:.3f} um on {layer} "
                      f"at x {point[0] / units:.1f} um")
        elif crossing_length == 0:
            fault = f"no wire on {CROSSING_LAYER}"
            detail = ""
        if fault:
            route_faults[fault] += 1
            if sum(route_faults.values()) <= 10:
                failures.append(f"net {name} (bit {index}): {fault}{', ' + detail if detail else ''}")
            continue
        routed += 1
        crossing_lengths.append(crossing_length / units)
        access_lengths.append(access_length / units)

    print(f"  stage-to-stage nets on {CROSSING_LAYER} with pin access only: {routed} of {len(bits)}")
    if crossing_lengths:
        print(f"  {CROSSING_LAYER} length {min(crossing_lengths):.1f} to {max(crossing_lengths):.1f} um, "
              f"pin access below it at most {max(access_lengths):.2f} um a net, "
              f"{wrong_way} {CROSSING_LAYER} jogs longer than {ACCESS_REACH_UM} um")
    for fault, count in route_faults.most_common():
        print(f"  {count} nets: {fault}")
    if away_layers:
        print(f"  wiring below {CROSSING_LAYER} away from the pins: " +
              ", ".join(f"{count} on {layer}" for layer, count in away_layers.most_common()) +
              f", the longest wire {longest_away / units:.3f} um")
    if routed != len(bits):
        failures.append(f"{len(bits) - routed} stage-to-stage nets break the routing rule")


if __name__ == "__main__":
    sys.exit(main())
