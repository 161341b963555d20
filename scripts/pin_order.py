#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase

from layout_reader import LayoutError, clean, open_text

parser = argparse.ArgumentParser(description="Write the pin order of a routed DEF by edge, with layer, position and clock domain.")
parser.add_argument("layout", help="routed DEF")
parser.add_argument("--sdc", default="constraints/func.sdc", help="SDC whose port delays give each pin its clock")
parser.add_argument("--out", help="output file; default standard output")
parser.add_argument("--tolerance", type=float, default=0.0, help="largest gap in um between a pin and its die edge")
args = parser.parse_args()


# DEF PINS
# Pin shapes are given around the pin's placement point and turn with its orientation.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []        # (layer, xl, yl, xh, yh) in database units, placed

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


def points(words, index):
    found = []
    previous = (0, 0)
    while index < len(words) and words[index] == "(":
        x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
        y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
        if words[index + 3] != ")":
            raise LayoutError(f"unparsed point at '{' '.join(words[index:index + 4])}'")
        found.append((x, y))
        previous = (x, y)
        index += 4
    return found, index


def read_pin(words):
    if words[0] != "-" or len(words) < 3:
        raise LayoutError(f"unparsed pin statement '{' '.join(words[:6])}'")
    pin = Pin(clean(words[1]))
    ports = [[[], None]]        # per port: [(layer, points)], placement
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise LayoutError(f"pin {pin.name}: unparsed '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "DIRECTION":
            pin.direction = words[index].lower()
            index += 1
        elif keyword == "USE":
            pin.use = words[index]
            index += 1
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword.startswith("ANTENNA"):
            while words[index] not in ("+", ";"):
                index += 1
        elif keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(words, index)
            if len(corners) < 2:
                raise LayoutError(f"pin {pin.name}: a {keyword.lower()} with {len(corners)} points")
            ports[-1][0].append((layer, corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            corners, index = points(words, index)
            orientation = words[index]
            if len(corners) != 1 or orientation not in TURNS:
                raise LayoutError(f"pin {pin.name}: unparsed placement")
            ports[-1][1] = (corners[0], orientation)
            index += 1
        else:
            raise LayoutError(f"pin {pin.name}: unread keyword {keyword}")

    for shapes, placement in ports:
        if not shapes:
            continue
        if placement is None:
            raise LayoutError(f"pin {pin.name} is not placed")
        (origin_x, origin_y), orientation = placement
        for layer, corners in shapes:
            turned = [TURNS[orientation](x, y) for x, y in corners]
            xs = [origin_x + x for x, _ in turned]
            ys = [origin_y + y for _, y in turned]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not pin.shapes:
        raise LayoutError(f"pin {pin.name} has no shape")
    return pin


def read_pins(path):
    units = None
    die = None
    pins = []
    declared = None
    statement = []
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners, _ = points(words, 1)
                    if len(corners) not in (2, 4) or len({x for x, _ in corners}) != 2 or len({y for _, y in corners}) != 2:
                        raise LayoutError(f"DIEAREA of {path} is not a rectangle")
                    die = (min(x for x, _ in corners), min(y for _, y in corners),
                           max(x for x, _ in corners), max(y for _, y in corners))
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                pins.append(read_pin(statement))
                statement = []
    if units is None or die is None:
        raise LayoutError(f"{path} has no UNITS or DIEAREA")
    if declared is None:
        raise LayoutError(f"{path} has no PINS section")
    if statement or len(pins) != declared:
        raise LayoutError(f"{path} declares {declared} pins and {len(pins)} were read")
    return units, die, pins


# SDC CLOCKS OF THE PORTS
# Only plain statements are read. A port delay inside a block or a procedure would be missed,
# so any such line stops the script.
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text.startswith("{*}", index):
            index += 3
        depth = 0
        quoted = False
        while index < len(text):
            char = text[index]
            if char == "\\":
                index += 2
                continue
            if char == '"' and depth == 0:
                quoted = not quoted
            elif char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
            elif char.isspace() and depth == 0 and not quoted:
                break
            index += 1
        if depth != 0 or quoted:
            raise LayoutError(f"unbalanced Tcl in '{text.strip()[:80]}'")
        words.append(text[start:index])
    return words


def statements(path):
    with open_text(path) as source:
        text = source.read().replace("\\\n", " ")
    command = ""
    for line in text.splitlines():
        if not command and (not line.strip() or line.strip().startswith("#")):
            continue
        command += line + "\n"
        if command.count("{") + command.count("[") == command.count("}") + command.count("]"):
            yield command.strip()
            command = ""
    if command:
        raise LayoutError(f"{path} ends inside a command")


def inner(word):
    if word[:1] in "{[" and word[-1:] in "}]":
        return word[1:-1].strip()
    return word


class Constraints:
    def __init__(self):
        self.variables = {}
        self.clocks = {}                    # port pattern to clock
        self.delays = []                    # (port pattern, clock, input or output)
        self.bounded = []                   # port patterns under set_max_delay -from
        self.skipped = []                   # sourced files outside the constraints

    def ports(self, word, where):
        word = self.variables.get(word[1:], word) if word.startswith("$") else word
        body = tcl_words(inner(word))
        if len(body) < 2 or body[0] != "get_ports" or word[0] != "[":
            raise LayoutError(f"{where}: cannot read the ports of '{word}'")
        return [pattern for item in body[1:] if not item.startswith("-") for pattern in tcl_words(inner(item))]

    def read(self, path):
        folder = os.path.dirname(path)
        for command in statements(path):
            words = tcl_words(command)
            name = words[0]
            where = f"{path}: {command.splitlines()[0][:60]}"
            if name == "set" and len(words) == 3:
                self.variables[words[1]] = words[2]
            elif name == "source":
                target = words[1]
                match = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", target)
                if match:
                    self.read(os.path.join(folder, match.group(1)))
                else:
                    self.skipped.append(target)
            elif name == "create_clock":
                clock = words[words.index("-name") + 1] if "-name" in words else None
                for pattern in self.ports(words[-1], where):
                    self.clocks[pattern] = clock or pattern
            elif name in ("set_input_delay", "set_output_delay"):
                clock = None
                for index, word in enumerate(words):
                    if word == "-clock":
                        clock = words[index + 1]
                    elif word.startswith("{*}$"):
                        value = tcl_words(inner(self.variables.get(word[4:], "")))
                        if len(value) == 2 and value[0] in ("at_mean_arrival", "mean_clock_arrival"):
                            clock = value[1]
                        elif "-clock" in value:
                            clock = value[value.index("-clock") + 1]
                if clock is None:
                    raise LayoutError(f"{where}: no clock found")
                kind = "input" if name == "set_input_delay" else "output"
                for pattern in self.ports(words[-1], where):
                    self.delays.append((pattern, clock, kind))
            elif name == "set_max_delay" and "-from" in words:
                source = words[words.index("-from") + 1]
                if "get_ports" in source:
                    self.bounded.extend(self.ports(source, where))
            elif "set_input_delay" in command or "set_output_delay" in command:
                raise LayoutError(f"{where}: a port delay inside a block is not read")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(pin, pattern):
    escaped = pattern.replace("[", "[[]")
    return fnmatchcase(pin, escaped) or fnmatchcase(bus(pin), escaped)


def domains(pins, constraints):
    found = {}
    for pattern in list(constraints.clocks) + [entry[0] for entry in constraints.delays] + constraints.bounded:
        if not any(matches(pin.name, pattern) for pin in pins):
            raise LayoutError(f"the SDC names port {pattern}, which the DEF lacks")
    for pin in pins:
        clocks = {clock for pattern, clock in constraints.clocks.items() if matches(pin.name, pattern)}
        delays = {(clock, kind) for pattern, clock, kind in constraints.delays if matches(pin.name, pattern)}
        if clocks and delays:
            raise LayoutError(f"{pin.name} is a clock source and has a port delay")
        if clocks:
            found[pin.name] = (clocks.pop(), "clock")
        elif delays:
            if len({clock for clock, _ in delays}) > 1:
                raise LayoutError(f"{pin.name} has delays against {' and '.join(sorted(c for c, _ in delays))}")
            clock, kind = sorted(delays)[0]
            found[pin.name] = (clock, f"{kind} delay")
        elif any(matches(pin.name, pattern) for pattern in constraints.bounded):
            found[pin.name] = ("none", "asynchronous")
        else:
            found[pin.name] = ("none", "untimed")
    return found


# EDGES
def edge_of(pin, die, tolerance, units):
    xl, yl, xh, yh = pin.box()
    gaps = {"west": xl - die[0], "east": die[2] - xh, "south": yl - die[1], "north": die[3] - yh}
    if min(gaps.values()) < 0:
        raise LayoutError(f"pin {pin.name} lies partly outside the die")
    edges = [edge for edge, gap in gaps.items() if gap <= tolerance]
    if len(edges) != 1:
        where = "no edge" if not edges else " and ".join(edges)
        box = ", ".join(f"{value / units:.3f}" for value in (xl, yl, xh, yh))
        raise LayoutError(f"pin {pin.name} at ({box}) um touches {where}")
    return edges[0]


try:
    units, die, pins = read_pins(args.layout)
    constraints = Constraints()
    constraints.read(args.sdc)
    signal_pins = [pin for pin in pins if pin.use not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in pins if pin.use in ("POWER", "GROUND")]
    if not signal_pins:
        raise LayoutError(f"{args.layout} has no signal pins")
    clock_of = domains(signal_pins, constraints)
    tolerance = round(args.tolerance * units)
    rows = defaultdict(list)
    for pin in signal_pins:
        xl, yl, xh, yh = pin.box()
        edge = edge_of(pin, die, tolerance, units)
        along = (yl + yh) / 2 if edge in ("west", "east") else (xl + xh) / 2
        rows[edge].append((along, pin))
except (LayoutError, ValueError, IndexError) as error:
    sys.exit(f"pin_order: {error}")


# REPORT
def um(value):
    return f"{value / units:.3f}"


lines = [
    f"# Generated by scripts/pin_order.py from {args.layout} and {args.sdc}; do not edit.",
    f"# Die {um(die[2] - die[0])} x {um(die[3] - die[1])} um. Positions are pin centres in um from the die's lower left corner.",
    "# West and east pins are ordered from south to north, south and north pins from west to east.",
    "# The domain is the clock of the pin's port delay in the SDC, or the clock that the pin carries. Timing",
    "# 'asynchronous' marks a pin that only a set_max_delay bounds, 'untimed' one that the SDC does not time.",
    "",
    "# SIGNAL PINS",
    f"{'edge':6} {'order':>5}  {'pin':20} {'direction':9} {'layer':5} {'x_um':>9} {'y_um':>9}  {'domain':8} timing",
]
summary = []
for edge in ("west", "north", "east", "south"):
    groups = {}
    for order, (along, pin) in enumerate(sorted(rows[edge], key=lambda row: (row[0], row[1].name)), start=1):
        xl, yl, xh, yh = pin.box()
        domain, timing = clock_of[pin.name]
        lines.append(f"{edge:6} {order:5d}  {pin.name:20} {pin.direction:9} {'/'.join(pin.layers()):5} "
                     f"{um((xl + xh) / 2):>9} {um((yl + yh) / 2):>9}  {domain:8} {timing}")
        name = bus(pin.name)
        group = groups.setdefault(name, {"bits": 0, "first": order, "last": order, "low": along, "high": along,
                                         "pin": pin, "domain": domain, "layers": set()})
        group["bits"] += 1
        group["last"] = order
        group["high"] = along
        group["layers"].update(pin.layers())
    for name, group in groups.items():
        summary.append((edge, name, group))

lines += [
    "",
    "# SUMMARY BY EDGE AND BUS",
    "# Span is the range of pin centres along the edge in um; order gives the first and last place on the edge.",
    f"{'edge':6} {'bus':16} {'bits':>4} {'direction':9} {'layer':5} {'order':>9} {'span_um':>17}  domain",
]
for edge, name, group in summary:
    order = f"{group['first']}-{group['last']}" if group["bits"] > 1 else str(group["first"])
    span = f"{um(group['low'])} to {um(group['high'])}"
    lines.append(f"{edge:6} {name:16} {group['bits']:4d} {group['pin'].direction:9} {'/'.join(sorted(group['layers'])):5} "
                 f"{order:>9} {span:>17}  {group['domain']}")
for edge in ("west", "north", "east", "south"):
    lines.append(f"# {edge}: {len(rows[edge])} pins")

lines += [
    "",
    "# SUPPLY PINS",
    "# Straps across the block, each given by its centre line.",
    f"{'net':5} {'use':7} {'layer':5} {'straps':>6} {'width_um':>8} {'run':10} {'span_um':>17}  centres_um",
]
for pin in supply_pins:
    upright = all(shape[3] - shape[1] <= shape[4] - shape[2] for shape in pin.shapes)
    flat = all(shape[3] - shape[1] >= shape[4] - shape[2] for shape in pin.shapes)
    if upright == flat:
        raise SystemExit(f"pin_order: supply pin {pin.name} mixes vertical and horizontal shapes")
    across, along = ((1, 3), (2, 4)) if upright else ((2, 4), (1, 3))
    widths = sorted({shape[across[1]] - shape[across[0]] for shape in pin.shapes})
    centres = sorted((shape[across[0]] + shape[across[1]]) / 2 for shape in pin.shapes)
    span = f"{um(min(shape[along[0]] for shape in pin.shapes))} to {um(max(shape[along[1]] for shape in pin.shapes))}"
    lines.append(f"{pin.name:5} {pin.use.lower():7} {'/'.join(pin.layers()):5} {len(pin.shapes):6d} "
                 f"{'/'.join(um(width) for width in widths):>8} {'vertical' if upright else 'horizontal':10} {span:>17}  "
                 + " ".join(um(centre) for centre in centres))
for target in constraints.skipped:
    lines.append(f"# not read: {target}, sourced by the SDC")

text = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as output:
        output.write(text)
else:
    sys.stdout.write(text)
