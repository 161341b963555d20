#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports and without pinless cells.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(args.top), text)
if not start:
    sys.exit(f"strip_netlist: no module {args.top} in {args.netlist}")
header_end = text.index(");", start.end())

# PORT LIST
names = [name.strip() for name in text[start.end():header_end].split(",")]
missing = [port for port in args.ports if port not in names]
if missing:
    sys.exit(f"strip_netlist: {args.netlist} has no port {' '.join(missing)}")
kept = [name for name in names if name not in args.ports]
header = text[:start.end()] + ",\n    ".join(kept) + ");"
body = text[header_end + 2:]

# DECLARATIONS
# A removed output becomes a wire, so the chain that drives it stays in the netlist.
for port in args.ports:
    pattern = re.compile(r"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+%s\s*;" % re.escape(port), re.MULTILINE)
    body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body, count=1)
    if count != 1:
        sys.exit(f"strip_netlist: no output declaration of {port}")

# PINLESS CELLS
# Tap, fill and decap cells have no pins and no Liberty view, so they are dropped.
body, pinless = re.subn(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?[^\s;()]+\s*\(\s*\)\s*;\s*\n", "", body, flags=re.MULTILINE)

with open(args.output, "w") as target:
    target.write(header + body)
print(f"strip_netlist: removed ports {' '.join(args.ports) or 'none'}, {pinless} pinless cells")
