#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, deque

from layout_reader import LayoutError, flavour, read_layout, read_lefs, read_list

parser = argparse.ArgumentParser(description="Hold every instance to the approved list and every clock cell to the clock list.")
parser.add_argument("layout", help="DEF or Verilog netlist")
parser.add_argument("--approved", default="build/cells/approved.txt")
parser.add_argument("--clock-cells", default="build/cells/clock_cells.txt")
parser.add_argument("--clock", action="append", default=[], help="clock port, repeatable")
parser.add_argument("--lef", action="append", default=[], help="LEF file, repeatable; default the kit's")
args = parser.parse_args()
clock_ports = args.clock or ["core_clk", "noc_clk"]

try:
    masters = read_lefs(args.lef or None)
    approved = read_list(args.approved)
    clock_cells = read_list(args.clock_cells)
    layout = read_layout(args.layout)
except LayoutError as error:
    sys.exit(f"check_cells: {error}")

# APPROVED LIST
# Tap, fill and decap cells have no Liberty view, so the list that is built from Liberty never
# holds them. They pass when their threshold is one that the list approves.
approved_flavours = {flavour(name) for name in approved} - {""}
listed_physical = [name for name in approved if name in masters and masters[name].physical]
on_list = 0
unknown = Counter()
outside = Counter()
physical = Counter()
macros = Counter()
for instance, master_name in layout.instances.items():
    master = masters.get(master_name)
    if master is None:
        unknown[master_name] += 1
    elif master.block:
        macros[master_name] += 1
    elif master_name in approved:
        on_list += 1
    elif master.physical and not listed_physical and flavour(master_name) in approved_flavours:
        physical[master_name] += 1
    else:
        outside[master_name] += 1

# CLOCK NETS
# Walk from each clock port through every cell that passes the clock on. A register's clock
# pin or a macro ends the walk; any other pin that a clock net reaches makes its cell a
# clock cell, and its outputs clock nets.
clock_nets = set()
port_nets = {}
for net, connections in layout.nets.items():
    for instance, pin in connections:
        if instance is None and pin in clock_ports:
            port_nets[pin] = net
missing_ports = [port for port in clock_ports if port not in port_nets]
queue = deque(port_nets.values())
clock_instances = {}
sinks = 0
while queue:
    net = queue.popleft()
    if net in clock_nets:
        continue
    clock_nets.add(net)
    for instance, pin in layout.nets.get(net, []):
        if instance is None:
            continue
        master = masters.get(layout.instances.get(instance, ""))
        if master is None:
            continue
        direction, use = master.pins.get(pin, ("INPUT", "SIGNAL"))
        if direction == "OUTPUT":
            continue
        if master.block or (use == "CLOCK" and not master.name.startswith("ICG")):
            sinks += 1
            continue
        clock_instances[instance] = master.name
        for output in master.outputs():
            next_net = layout.pins[instance].get(output)
            if next_net:
                queue.append(next_net)
clock_outside = Counter(master for master in clock_instances.values() if master not in clock_cells)

# REPORT
print(f"layout {args.layout}")
print(f"instances {len(layout.instances)}, macros {sum(macros.values())}, on the approved list {on_list}")
if listed_physical:
    print(f"the approved list holds {len(listed_physical)} tap, fill or decap cells, so none passes by threshold alone")
print(f"tap, fill and decap of approved thresholds {sum(physical.values())}"
      + "".join(f"\n  {count:7d} {name}" for name, count in sorted(physical.items())))
print(f"clock nets {len(clock_nets)}, clock cells {len(clock_instances)}, clock sinks {sinks}")
for name, count in sorted(Counter(clock_instances.values()).items()):
    print(f"  {count:7d} {name}")

failed = False
for port in missing_ports:
    print(f"FAIL clock port {port} is on no net")
    failed = True
for name, count in sorted(unknown.items()):
    print(f"FAIL {count} instances of {name}, which no LEF holds")
    failed = True
for name, count in sorted(outside.items()):
    print(f"FAIL {count} instances of {name}, which is not on the approved list")
    failed = True
for name, count in sorted(clock_outside.items()):
    print(f"FAIL {count} instances of {name} on clock nets, which is not on the clock list")
    failed = True
print(f"outside the approved list {sum(outside.values()) + sum(unknown.values())}, "
      f"clock cells outside the clock list {sum(clock_outside.values())}")
print("check_cells: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
