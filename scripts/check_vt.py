#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from layout_reader import LayoutError, flavour, read_layout, read_lefs

parser = argparse.ArgumentParser(description="Hold the SLVT share of the standard cells to its limit.")
parser.add_argument("layout", help="DEF or Verilog netlist")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
parser.add_argument("--lef", action="append", default=[], help="LEF file, repeatable; default the kit's")
args = parser.parse_args()

try:
    masters = read_lefs(args.lef or None)
    layout = read_layout(args.layout)
except LayoutError as error:
    sys.exit(f"check_vt: {error}")

# COUNT
# The share is taken over cells with a function. Tap, fill and decap cells are counted apart,
# because their number follows the free area and not the logic.
logic = Counter()
physical = Counter()
unknown = Counter()
for master_name in layout.instances.values():
    master = masters.get(master_name)
    if master is None:
        unknown[master_name] += 1
    elif master.block:
        continue
    elif master.physical:
        physical[flavour(master_name)] += 1
    else:
        logic[flavour(master_name)] += 1
if unknown:
    for name, count in sorted(unknown.items()):
        print(f"check_vt: {count} instances of {name}, which no LEF holds")
    sys.exit(1)
if not sum(logic.values()):
    sys.exit("check_vt: no standard cells")
others = sorted(set(logic) - {"L", "R", "SL"})
if others:
    sys.exit(f"check_vt: cells of unknown threshold {' '.join(others)}")

# REPORT
cells = sum(logic.values())
share = 100.0 * logic["SL"] / cells
everything = cells + sum(physical.values())
share_all = 100.0 * (logic["SL"] + physical["SL"]) / everything
print(f"layout {args.layout}")
print(f"cells {cells}: LVT {logic['L']}, RVT {logic['R']}, SLVT {logic['SL']}")
print(f"tap, fill and decap {sum(physical.values())}: LVT {physical['L']}, RVT {physical['R']}, SLVT {physical['SL']}")
print(f"SLVT share {share:.2f}% of cells (limit {args.limit:g}%), {share_all:.2f}% with tap, fill and decap")
passed = share <= args.limit
print("check_vt: " + ("PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
