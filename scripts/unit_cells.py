#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from layout_reader import LayoutError, read_layout, read_lefs
from units import UNITS, trace

parser = argparse.ArgumentParser(description="Count a netlist's cells by unit and name its lane instances.")
parser.add_argument("netlist", help="synthesized Verilog netlist or routed DEF")
parser.add_argument("--lanes", type=int, required=True, help="lanes the level builds")
parser.add_argument("--out", help="also write the table here")
args = parser.parse_args()


def fail(message):
    sys.exit(f"unit_cells: {message}")


try:
    masters = read_lefs()
    layout = read_layout(args.netlist)
except LayoutError as error:
    fail(str(error))

# CLASSES
# Named cells take the unit of their prefix; synthesis numbers the rest (_012345_),
# which are traced through the netlist as in the placement picture.
names = sorted(layout.instances)
index = {name: number for number, name in enumerate(names)}
unit = [-1] * len(names)
kind = [""] * len(names)
for number, name in enumerate(names):
    master = masters.get(layout.instances[name])
    if master is None:
        fail(f"{name} uses {layout.instances[name]}, which no library file defines")
    if master.physical or master.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        kind[number] = "fill"
    elif master.block:
        kind[number] = "macro"
    elif re.fullmatch(r"_\d+_", name):
        kind[number] = "logic"
    else:
        kind[number] = "named"
    for position, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            unit[number] = position
            break

inputs = {number: [] for number in range(len(names))}
outputs = {number: [] for number in range(len(names))}
drivers = {}
sinks = {}
for net, pins in layout.nets.items():
    for instance, pin in pins:
        if instance is None:
            continue
        number = index[instance]
        master = masters[layout.instances[instance]]
        direction, use = master.pins.get(re.sub(r"\[\d+\]$", "", pin), ("INPUT", "SIGNAL"))
        if direction == "OUTPUT":
            drivers[net] = number
            outputs[number].append(net)
        elif use != "CLOCK":
            inputs[number].append(net)
            sinks.setdefault(net, []).append(number)

start = [number for number in range(len(names)) if unit[number] >= 0]
trace(start, lambda number: [drivers[net] for net in inputs[number] if net in drivers], unit, kind)
trace(start, lambda number: [sink for net in outputs[number] for sink in sinks.get(net, [])], unit, kind)

# TABLE
labels = [label for label, _, _ in UNITS] + ["not traced"]
cells = Counter()
area = Counter()
for number, name in enumerate(names):
    if kind[number] in ("fill", "macro"):
        continue
    position = unit[number] if unit[number] >= 0 else len(UNITS)
    width, height = masters[layout.instances[name]].size
    cells[position] += 1
    area[position] += width * height
lines = [f"{'unit':<24} {'cells':>7} {'area um2':>10}"]
for position, label in enumerate(labels):
    lines.append(f"{label:<24} {cells[position]:>7} {area[position]:>10.1f}")
lines.append(f"{'total':<24} {sum(cells.values()):>7} {sum(area.values()):>10.1f}")
lines.append(f"{'macros':<24} {kind.count('macro'):>7}")

# LANE INSTANCES
# A build with more lanes than its level names is a fault of the build, not a figure.
lanes = sorted({match.group(0) for name in names
                for match in [re.match(r"u_engine\.gen_lane\[\d+\]\.u_lane", name)] if match})
gates = sorted({match.group(0) for name in names
                for match in [re.match(r"gen_cg_lane\[\d+\]\.u_cg", name)] if match})
lines.append("lane instances: " + (", ".join(lanes) or "none"))
lines.append("lane clock gates: " + (", ".join(gates) or "none"))
print("\n".join(lines))
if args.out:
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
expected_lanes = [f"u_engine.gen_lane[{lane}].u_lane" for lane in range(args.lanes)]
expected_gates = [f"gen_cg_lane[{lane}].u_cg" for lane in range(args.lanes)]
if lanes != sorted(expected_lanes) or gates != sorted(expected_gates):
    fail(f"the netlist holds {len(lanes)} lanes and {len(gates)} lane clock gates where the level builds {args.lanes}")
