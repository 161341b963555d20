#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Check that the fast timing view has its own clock-to-output delays, not the slow view's.")
parser.add_argument("slow", help="the slow corner's Liberty view")
parser.add_argument("fast", help="the fast corner's Liberty view")
parser.add_argument("--ratio", type=float, default=0.8, help="largest fast-to-slow ratio of an arc")
parser.add_argument("--show", type=int, default=6, help="arcs to print")
args = parser.parse_args()

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
VALUES = re.compile(r'^\s*(cell_rise|cell_fall)\s*\(')
FIRST = re.compile(r'values\s*\(\s*"\s*([-0-9.eE+]+)')


def clock_to_output(path):
    """The longest delay of each clock-to-output arc, at the least slew and load of its table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_views: cannot read {path}: {error}")
    arcs = {}
    pin = related = kind = table = None
    for line in lines:
        if match := PIN.match(line):
            pin, related, kind = match.group(1), None, None
        elif match := RELATED.match(line):
            related = match.group(1)
        elif match := TYPE.match(line):
            kind = match.group(1)
        elif VALUES.match(line):
            table = True
        if table and (match := FIRST.search(line)):
            table = None
            if kind in ("rising_edge", "falling_edge") and pin and related:
                arcs[pin, related] = max(arcs.get((pin, related), 0.0), float(match.group(1)))
    if not arcs:
        sys.exit(f"check_views: {path} has no clock-to-output arc")
    return arcs


slow = clock_to_output(args.slow)
fast = clock_to_output(args.fast)
if slow.keys() != fast.keys():
    sys.exit(f"check_views: the views have other clock-to-output arcs ({len(slow)} slow, {len(fast)} fast)")

ratios = {arc: fast[arc] / slow[arc] for arc in slow}
print(f"{'output':20s} {'clock':10s} {'slow ps':>9s} {'fast ps':>9s} {'ratio':>6s}")
shown = sorted(ratios, key=lambda arc: (-ratios[arc], arc))[:args.show]
for arc in shown:
    print(f"{arc[0]:20s} {arc[1]:10s} {slow[arc]:9.2f} {fast[arc]:9.2f} {ratios[arc]:6.3f}")
worst = max(ratios.values())
print(f"check_views: {len(ratios)} clock-to-output arcs, fast at most {worst:.3f} of slow (limit {args.ratio})")
if worst >= args.ratio:
    print("check_views: FAIL")
    sys.exit(1)
print("check_views: PASS")
