#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

from layout_reader import LayoutError, read_lefs, read_verilog

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from units import EXTRA, FILL_MASTERS, FLOW_ADDED, UNITS, UNTRACED, trace  # noqa: E402

parser = argparse.ArgumentParser(
    usage="power_breakdown.py SUSTAINED IDLE NETLIST [--out FILE]",
    description="Standard-cell power of two sign-off power runs, by unit and by cell class.")
parser.add_argument("sustained", help="folder of the power run over the sustained window")
parser.add_argument("idle", help="folder of the power run over the idle window")
parser.add_argument("netlist", help="routed Verilog netlist of the same layout")
parser.add_argument("--out", help="file for the tables, which are printed as well")
parser.add_argument("--active-uw", type=float, default=0.2, help="an instance draws power above this total")
parser.add_argument("--tolerance", type=float, default=0.5,
                    help="largest difference in percent from power_mw - macro_power_mw of report.json")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_breakdown: {message}; no breakdown written")


# CELL FAMILIES
# Base names without the _ASAP7_75t_ suffix. A cell outside them stops the run.
FAMILIES = [
    ("clock gate", re.compile(r"ICGx\w+")),
    ("register", re.compile(r"(DFF|SDF)\w+")),
    ("latch", re.compile(r"D[HL]Lx\d+")),
    ("buffer", re.compile(r"(BUFx|HB\dxp|INVx|CKINVDCx)\w+")),
    ("logic", re.compile(r"(A2O1A1|AND|AO|OA|NAND|NOR|OR|XOR|XNOR|MAJ|FAx|HAx|O2A1O1|TIE)\w+")),
]
CLOCK_PORTS = {"core_clk": "free-running", "noc_clk": "noc"}
# Names that the flow gives its buffers
FLOW_BUFFERS = [
    ("clock buffers", re.compile(r"(clkbuf|clkload)\w+")),
    ("hold buffers", re.compile(r"hold\d+")),
    ("repair buffers, timing", re.compile(r"rebuffer\d+")),
    ("repair buffers, design", re.compile(r"(fanout|load_slew|input|output)\d+")),
]


def family(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    if base.startswith(FILL_MASTERS):
        return "fill"
    for name, pattern in FAMILIES:
        if pattern.fullmatch(base):
            return name
    return None


# POWER RUNS
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_window(folder):
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        fail(f"the power check of {report_path} is {status or 'missing'}")
    figures = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            fail(f"{report_path} has no figure {name}")
        figures[name] = float(value)

    table_path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    try:
        with open(table_path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                fail(f"{table_path} has the columns {header}, not {COLUMNS}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(COLUMNS):
                        raise ValueError(f"{len(fields)} fields")
                    internal, switching, leakage, total = (float(value) for value in fields[2:])
                    if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                        raise ValueError("a value is not finite")
                except ValueError as error:
                    fail(f"cannot parse line {number} of {table_path} ({error}): {line.strip()[:100]}")
                if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
                    fail(f"line {number} of {table_path}: total_w is not the sum of the other three")
                if fields[0] in rows:
                    fail(f"{fields[0]} is listed twice in {table_path}")
                rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    except OSError as error:
        fail(f"cannot read {table_path}: {error}")
    if not rows:
        fail(f"{table_path} lists no instances")
    return figures, rows


windows = ("sustained", "idle")
figures = {}
power = {}
for window in windows:
    figures[window], power[window] = read_window(getattr(args, window))
if power["sustained"].keys() != power["idle"].keys():
    odd = sorted(power["sustained"].keys() ^ power["idle"].keys())
    fail(f"the two power runs list different instances, {len(odd)} in one only, e.g. {odd[0]}")

# NETLIST
try:
    masters = read_lefs()
    layout = read_verilog(args.netlist)
except LayoutError as error:
    fail(str(error))

# Fill, decap and tap cells may be missing from the netlist, because some netlist writers
# drop physical-only cells. They are counted in the fill row and in the total all the same.
absent = sorted(set(power["sustained"]) - set(layout.instances))
for name in absent:
    if not power["sustained"][name][0].startswith(FILL_MASTERS):
        fail(f"{name} ({power['sustained'][name][0]}) of the power runs is not in {args.netlist}")
unpowered = sorted(set(layout.instances) - set(power["sustained"]))
if unpowered:
    fail(f"instances of {args.netlist} missing from the power runs: {len(unpowered)}, e.g. {unpowered[0]}")
for name, master in layout.instances.items():
    if power["sustained"][name][0] != master:
        fail(f"{name} is {master} in the netlist and {power['sustained'][name][0]} in the power runs")
    if master not in masters:
        fail(f"{name} is a {master}, which no LEF file defines")

# CLASSES
names = list(layout.instances) + absent
count = len(names)
index = {name: number for number, name in enumerate(names)}
cell = [power["sustained"][name][0] for name in names]
cell_family = [None] * count
kind = [""] * count
for number, name in enumerate(names):
    if cell[number] in masters and masters[cell[number]].block:
        cell_family[number] = "macro"
    else:
        cell_family[number] = family(cell[number])
        if cell_family[number] is None:
            fail(f"{name} is a {cell[number]}, which is of no known cell class")
    if cell_family[number] == "fill":
        kind[number] = "fill"
    elif cell_family[number] == "macro":
        kind[number] = "macro"
    elif re.fullmatch(r"_\d+_", name):
        kind[number] = "logic"
    else:
        kind[number] = "flow"

# UNITS BY NAME
unit = [-1] * count
for number, name in enumerate(names):
    if kind[number] == "fill":
        continue
    for position, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            unit[number] = position
            if kind[number] == "flow":
                kind[number] = "named"
            break

# PINS
# The SRAM's LEF does not mark its clock pin, so a macro's clock pin is taken by name.
def clock_pins(master):
    pins = [pin for pin, (_, use) in masters[master].pins.items() if use == "CLOCK"]
    if masters[master].block:
        pins += [pin for pin in masters[master].pins if pin.lower() == "clk" and pin not in pins]
    return pins


output_pins = {name: set(master.outputs()) for name, master in masters.items()}
drivers = {}
inputs = defaultdict(list)
outputs = defaultdict(list)
for net, connections in layout.nets.items():
    for instance, pin in connections:
        if instance is None:
            continue
        number = index[instance]
        master = masters[cell[number]]
        if pin in output_pins[cell[number]]:
            if net in drivers:
                fail(f"net {net} has two drivers, {names[drivers[net]]} and {instance}")
            drivers[net] = number
            outputs[number].append(net)
        elif master.pins.get(pin, ("", ""))[1] != "CLOCK":
            inputs[number].append(net)
sinks = defaultdict(list)
for number, connected in inputs.items():
    for net in connected:
        sinks[net].append(number)


# UNITS OF NUMBERED LOGIC
def fed(number):
    return [drivers[net] for net in inputs[number] if net in drivers]


def driven(number):
    return [sink for net in outputs[number] for sink in sinks[net]]


backward = trace([number for number in range(count) if unit[number] >= 0], fed, unit, kind)
forward = trace([number for number in range(count) if unit[number] >= 0], driven, unit, kind)
for number in range(count):
    if kind[number] == "flow":
        unit[number] = FLOW_ADDED
    elif kind[number] == "logic" and unit[number] < 0:
        unit[number] = UNTRACED
logic_total = kind.count("logic")

# CLOCK TRACING
# Each clock pin is followed back through buffers and inverters to a clock port, counting the
# clock gates passed on the way. Every buffer passed is a clock buffer.
source = {}              # net to (clock port, clock gates between)
clock_buffers = set()


def clock_source(net, start):
    path = []               # nets passed, each with whether a clock gate drives it
    while net not in source:
        if net in drivers:
            number = drivers[net]
            connected = layout.pins[names[number]]
            if cell_family[number] == "buffer":
                following = [connected[pin] for pin in connected if pin not in output_pins[cell[number]]]
            elif cell_family[number] == "clock gate":
                following = [connected[pin] for pin in clock_pins(cell[number]) if pin in connected]
            else:
                fail(f"the clock of {start} cannot be traced: net {net} is driven by {names[number]}, "
                     f"a {cell[number]}")
            if len(following) != 1:
                fail(f"the clock of {start} cannot be traced through {names[number]} ({cell[number]})")
            if cell_family[number] == "buffer":
                clock_buffers.add(number)
            path.append((net, cell_family[number] == "clock gate"))
            if following[0] in (passed for passed, _ in path):
                fail(f"the clock of {start} runs in a loop through net {following[0]}")
            net = following[0]
            continue
        ports = [pin for instance, pin in layout.nets.get(net, []) if instance is None]
        if not ports:
            fail(f"the clock of {start} cannot be traced: net {net} has no driver")
        if ports[0] not in CLOCK_PORTS:
            fail(f"the clock of {start} comes from port {ports[0]}, which is no clock port")
        source[net] = (ports[0], 0)
    port, gates = source[net]
    for passed, gate in reversed(path):
        gates += gate
        source[passed] = (port, gates)
    return port, gates


SPARE = re.compile(r"spare_x\d+_y\d+_[a-z0-9]+_\d+")
spare = [bool(SPARE.fullmatch(name)) for name in names]
clock_class = {}
for number in range(count):
    if spare[number]:
        continue
    if cell_family[number] not in ("register", "latch", "clock gate", "macro"):
        continue
    pins = clock_pins(cell[number])
    connected = layout.pins[names[number]]
    if not pins or not all(pin in connected for pin in pins):
        fail(f"{names[number]} ({cell[number]}) has an unconnected or unknown clock pin")
    for pin in pins:
        port, gates = clock_source(connected[pin], f"{names[number]}/{pin}")
        if cell_family[number] == "register":
            clock_class[number] = "gated" if gates else CLOCK_PORTS[port]


# CELL CLASS ROWS
def role(number):
    name = names[number]
    named = next((row for row, pattern in FLOW_BUFFERS if pattern.fullmatch(name)), None)
    if named and cell_family[number] != "buffer":
        fail(f"{name} is a {cell[number]}, not the buffer or inverter that its name stands for")
    if spare[number]:
        return "spare cells"
    if number in clock_buffers:
        return "clock buffers"
    if named:
        return named
    if cell_family[number] == "register":
        return "registers, " + clock_class[number]
    return {"buffer": "combinational logic", "clock gate": "clock gates", "latch": "latches, lockups",
            "logic": "combinational logic", "fill": "fill, decap, taps"}[cell_family[number]]


CLASS_ROWS = ["clock buffers", "clock gates", "registers, gated", "registers, free-running", "registers, noc",
              "latches, lockups", "combinational logic", "repair buffers, timing", "repair buffers, design",
              "hold buffers", "spare cells", "fill, decap, taps"]
role_of = [None if cell_family[number] == "macro" else role(number) for number in range(count)]
for number in range(count):
    if role_of[number] is not None and role_of[number] not in CLASS_ROWS:
        fail(f"{names[number]} falls into no row ({role_of[number]})")

# SUMS
active = args.active_uw * 1e-6


def add(table, key, number, window, dynamic_only=False):
    _, internal, switching, _, total = power[window][names[number]]
    table[key, window] += 1e3 * (internal + switching if dynamic_only else total)


by_unit = defaultdict(float)
by_class = defaultdict(float)
unit_cells = defaultdict(int)
class_cells = defaultdict(int)
drawing = defaultdict(int)
register_idle = defaultdict(float)
register_cells = defaultdict(int)
macro = defaultdict(float)
macros = 0
leakage = defaultdict(float)
FILL_UNIT = len(UNITS) + len(EXTRA)
for number in range(count):
    if cell_family[number] == "macro":
        macros += 1
        for window in windows:
            add(macro, "SRAM macros", number, window)
        continue
    row_unit = FILL_UNIT if kind[number] == "fill" else unit[number]
    unit_cells[row_unit] += 1
    class_cells[role_of[number]] += 1
    for window in windows:
        add(by_unit, row_unit, number, window)
        add(by_class, role_of[number], number, window, dynamic_only=True)
        leakage[window] += 1e3 * power[window][names[number]][3]
        if power[window][names[number]][4] > active:
            drawing[role_of[number], window] += 1
    if cell_family[number] == "register" and not spare[number]:
        _, internal, switching, _, _ = power["idle"][names[number]]
        register_idle[row_unit, clock_class[number]] += 1e3 * (internal + switching)
        register_cells[row_unit, clock_class[number]] += 1

cells_total = {window: sum(by_unit[position, window] for position in range(FILL_UNIT + 1)) for window in windows}
for window in windows:
    reported = figures[window]["power_mw"] - figures[window]["macro_power_mw"]
    if reported <= 0 or abs(cells_total[window] - reported) > args.tolerance / 100 * reported:
        fail(f"the {window} standard cells add up to {cells_total[window]:.3f} mW, but power_mw - "
             f"macro_power_mw of its report.json is {reported:.3f} mW (tolerance {args.tolerance:g}%)")
    if abs(sum(by_class[row, window] for row in CLASS_ROWS) + leakage[window] - cells_total[window]) > 1e-6:
        fail(f"the {window} cell classes do not add up to the standard-cell total")


# TABLES
def share(sustained, idle):
    return f"{100 * idle / sustained:6.1f}" if sustained >= 0.0005 else f"{'-':>6}"


def line(label, cells, sustained, idle, extra=""):
    return f"{label:<30} {cells:>7} {sustained:>10.3f} {idle:>10.3f} {share(sustained, idle)}{extra}"


lines = [f"power breakdown of {args.netlist}"]
for window in windows:
    lines.append(f"{window:<10} {getattr(args, window)}, {figures[window]['workload_ns']:.1f} ns")
lines.append("")

lines.append("BY UNIT (internal + switching + leakage)")
lines.append(f"{'unit':<30} {'cells':>7} {'sust. mW':>10} {'idle mW':>10} {'idle %':>6}")
labels = [label for label, _, _ in UNITS] + [label for label, _ in EXTRA] + ["fill, decap, taps"]
for position, label in enumerate(labels):
    lines.append(line(label, unit_cells[position], by_unit[position, "sustained"], by_unit[position, "idle"]))
standard_cells = sum(unit_cells.values())
lines.append(line("standard cells", standard_cells, cells_total["sustained"], cells_total["idle"]))
lines.append(line("SRAM macros, not in the total", macros, macro["SRAM macros", "sustained"],
                  macro["SRAM macros", "idle"]))
reported = [figures[window]["power_mw"] - figures[window]["macro_power_mw"] for window in windows]
lines.append(line("report.json, cells", "", reported[0], reported[1]))
lines.append(line("report.json, macros", "", figures["sustained"]["macro_power_mw"],
                  figures["idle"]["macro_power_mw"]))
excess = [figures[window]["macro_power_mw"] - macro["SRAM macros", window] for window in windows]
if max(abs(value) for value in excess) >= 0.0005:
    lines.append(f"macro_power_mw of report.json exceeds the macros' instance power by {excess[0]:.3f} mW "
                 f"(sustained) and {excess[1]:.3f} mW (idle)")
lines.append(f"{logic_total} numbered logic cells: {backward} traced to the registers they feed, "
             f"{forward} to the registers that drive them, {logic_total - backward - forward} untraced")
lines.append(f"{len(absent)} fill, decap and tap cells of the power runs are not in the netlist")
lines.append("")

lines.append("BY CELL CLASS (internal + switching, leakage on its own row)")
lines.append(f"{'class':<30} {'cells':>7} {'sust. mW':>10} {'idle mW':>10} {'idle %':>6}"
             f"   above {args.active_uw:g} uW: sust. idle")
for row in CLASS_ROWS:
    lines.append(line(row, class_cells[row], by_class[row, "sustained"], by_class[row, "idle"],
                      f"   {drawing[row, 'sustained']:>18} {drawing[row, 'idle']:>5}"))
lines.append(line("leakage", standard_cells, leakage["sustained"], leakage["idle"]))
lines.append(line("standard cells", standard_cells, cells_total["sustained"], cells_total["idle"]))
lines.append("")

register_classes = ["gated", "free-running", "noc"]
lines.append("REGISTERS BY UNIT AND CLOCK, IDLE WINDOW (internal + switching)")
lines.append(f"{'unit':<30}" + "".join(f" {heading + ' mW':>17} {'count':>6}" for heading in register_classes))
for position, label in enumerate(labels):
    if not any(register_cells[position, name] for name in register_classes):
        continue
    lines.append(f"{label:<30}" + "".join(f" {register_idle[position, name]:>17.3f} {register_cells[position, name]:>6}"
                                          for name in register_classes))
lines.append(f"{'registers':<30}" + "".join(
    f" {sum(register_idle[position, name] for position in range(FILL_UNIT + 1)):>17.3f}"
    f" {sum(register_cells[position, name] for position in range(FILL_UNIT + 1)):>6}" for name in register_classes))

text = "\n".join(lines) + "\n"
if args.out:
    try:
        with open(args.out, "w") as output:
            output.write(text)
    except OSError as error:
        fail(f"cannot write {args.out}: {error}")
print(text, end="")
