#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(
    description="Check the functional timing views: the fast view has its own clock-to-output delays, "
                "and no arc or check starts or ends at a reset or at a test pin that functional mode holds.")
parser.add_argument("slow", help="the slow corner's Liberty view")
parser.add_argument("fast", help="the fast corner's Liberty view")
parser.add_argument("--design", required=True, help="design description that names the resets")
parser.add_argument("--sdc", required=True, help="functional SDC whose case analysis names the held test pins")
parser.add_argument("--ratio", type=float, default=0.8, help="largest fast-to-slow ratio of an arc")
parser.add_argument("--show", type=int, default=6, help="arcs to print")
args = parser.parse_args()


def fail(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


# LIBERTY READER
# Every character of the file must belong to a statement, so a view that the reader cannot
# follow fails instead of passing with a section unseen.
class LibertyError(Exception):
    pass


TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.|\\\r?\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"/\\]|/(?!\*))+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, names, line):
        self.kind, self.names, self.line = kind, names, line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "string":
                value = re.sub(r"\\\r?\n", "", value[1:-1])
            yield kind, value, line
        line += match.group().count("\n")
        position = match.end()


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    stream = list(tokens(text, path))
    stream.append(("end", "", stream[-1][2] if stream else 1))
    index = 0

    def at(*marks):
        kind, value, _ = stream[index]
        return kind == "punct" and value in marks

    def take(kind, value=None):
        nonlocal index
        found = stream[index]
        if found[0] != kind or (value is not None and found[1] != value):
            raise LibertyError(f"{path}:{found[2]}: expected {value or kind}, found {found[1] or found[0]!r}")
        index += 1
        return found

    def arguments():
        values, current = [], []
        take("punct", "(")
        while not at(")"):
            if at(","):
                take("punct")
                values.append(" ".join(current))
                current = []
            elif stream[index][0] in ("word", "string"):
                current.append(take(stream[index][0])[1])
            else:
                raise LibertyError(f"{path}:{stream[index][2]}: unexpected {stream[index][1]!r} in an argument list")
        take("punct", ")")
        if current or values:
            values.append(" ".join(current))
        return values

    def statements(group):
        while not at("}"):
            _, name, line = take("word")
            if at(":"):
                take("punct")
                words = []
                while stream[index][0] in ("word", "string") and stream[index][2] == line:
                    words.append(take(stream[index][0])[1])
                if not words:
                    raise LibertyError(f"{path}:{line}: attribute {name} has no value")
                if at(";"):
                    take("punct")
                elif stream[index][2] == line and not at("}"):
                    raise LibertyError(f"{path}:{line}: attribute {name} ends in {stream[index][1]!r}")
                group.attributes[name] = " ".join(words)
            elif at("("):
                values = arguments()
                if at("{"):
                    take("punct")
                    child = Group(name, values, line)
                    statements(child)
                    take("punct", "}")
                    group.groups.append(child)
                else:
                    if at(";"):
                        take("punct")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"{path}:{line}: {name!r} begins neither an attribute nor a group")

    _, name, line = take("word")
    if name != "library":
        raise LibertyError(f"{path}:{line}: the file begins with {name}, not library")
    library = Group(name, arguments(), line)
    take("punct", "{")
    statements(library)
    take("punct", "}")
    if stream[index][0] != "end":
        raise LibertyError(f"{path}:{stream[index][2]}: text after the library group")
    return library


# VIEW CONTENTS
class Arc:
    def __init__(self, path, pin, direction, group):
        self.pin, self.direction, self.line = pin, direction, group.line
        related = group.attributes.get("related_pin", "") + " " + group.attributes.get("related_bus_pins", "")
        self.related = related.split()
        self.kind = group.attributes.get("timing_type", "combinational")
        self.first = {}
        for table in ("cell_rise", "cell_fall"):
            for child in group.children(table):
                rows = child.complex.get("values", [[]])[0]
                number = re.match(r"\s*([-0-9.eE+]+)", rows[0]) if rows else None
                if not number:
                    fail(f"{path}:{child.line}: the {table} table of {pin} has no values")
                self.first[table] = max(self.first.get(table, float("-inf")), float(number.group(1)))


def view(path):
    try:
        library = read_liberty(path)
    except LibertyError as error:
        fail(str(error))
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins, arcs = {}, []
    for group in cells[0].groups:
        if group.kind not in ("pin", "bus", "bundle"):
            continue
        members = [group] + [child for child in group.groups if child.kind == "pin"]
        for member in members:
            direction = member.attributes.get("direction", group.attributes.get("direction"))
            if direction is None:
                fail(f"{path}:{member.line}: pin {member.names} has no direction")
            for name in member.names:
                pins[name] = direction
                for timing in member.children("timing"):
                    arc = Arc(path, name, direction, timing)
                    if not arc.related and arc.kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                        fail(f"{path}:{timing.line}: a {arc.kind} arc of {name} has no related pin")
                    arcs.append(arc)
    if not arcs:
        fail(f"{path} has no timing arc")
    return pins, arcs


# RESETS AND HELD TEST PINS
# The resets are the design description's. The test pins are those that the functional SDC
# holds by case analysis.
try:
    design = json.load(open(args.design))
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot take the resets from {args.design}: {error!r}")
try:
    sdc = open(args.sdc).read()
except OSError as error:
    fail(f"cannot read {args.sdc}: {error}")
held = []
for found in re.finditer(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^]}]+)\}?\]", sdc, re.MULTILINE):
    held += [name for name in found.group(1).split() if name not in held]
if not held:
    fail(f"{args.sdc} holds no port by case analysis")
watched = resets + held
print(f"check_views: resets {' '.join(resets)} (from {args.design}), held {' '.join(held)} (from {args.sdc})")

findings = 0
views = {}
for path in (args.slow, args.fast):
    pins, arcs = view(path)
    views[path] = arcs
    for name in watched:
        if pins.get(name) != "input":
            fail(f"{path} has no input pin {name}")
    for arc in arcs:
        sources = [name for name in arc.related if name in watched]
        if arc.pin in watched:
            print(f"{path}:{arc.line}: {arc.kind} check on {arc.pin} against {' '.join(arc.related)}")
            findings += 1
        elif sources:
            print(f"{path}:{arc.line}: {arc.kind} arc from {' '.join(sources)} to {arc.direction} {arc.pin}")
            findings += 1
print(f"check_views: {findings} arcs and checks at resets and held test pins")


# CLOCK TO OUTPUT
def clock_to_output(path):
    """The longest delay of each clock-to-output arc, at the least slew and load of its table."""
    delays = {}
    for arc in views[path]:
        if arc.kind in ("rising_edge", "falling_edge") and arc.first:
            for related in arc.related:
                key = arc.pin, related
                delays[key] = max(delays.get(key, 0.0), *arc.first.values())
    if not delays:
        fail(f"{path} has no clock-to-output arc")
    return delays


slow = clock_to_output(args.slow)
fast = clock_to_output(args.fast)
if slow.keys() != fast.keys():
    fail(f"the views have other clock-to-output arcs ({len(slow)} slow, {len(fast)} fast)")

ratios = {arc: fast[arc] / slow[arc] for arc in slow}
print(f"{'output':20s} {'clock':10s} {'slow ps':>9s} {'fast ps':>9s} {'ratio':>6s}")
shown = sorted(ratios, key=lambda arc: (-ratios[arc], arc))[:args.show]
for arc in shown:
    print(f"{arc[0]:20s} {arc[1]:10s} {slow[arc]:9.2f} {fast[arc]:9.2f} {ratios[arc]:6.3f}")
worst = max(ratios.values())
print(f"check_views: {len(ratios)} clock-to-output arcs, fast at most {worst:.3f} of slow (limit {args.ratio})")
if worst >= args.ratio or findings:
    print("check_views: FAIL")
    sys.exit(1)
print("check_views: PASS")
