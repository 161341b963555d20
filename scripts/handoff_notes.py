#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write NOTES.txt of the hand-off folder.")
parser.add_argument("folder")
parser.add_argument("--top", default="dspc")
args = parser.parse_args()

folder = pathlib.Path(args.folder)
layout = folder / f"{args.top}.def"
if not layout.is_file():
    sys.exit(f"handoff_notes: missing {layout}")

# SRAMS IN THE LAYOUT
component = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)")
srams = []
with open(layout) as source:
    for line in source:
        if match := component.match(line):
            srams.append(match.groups())
if not srams:
    sys.exit(f"handoff_notes: {layout} places no SRAM")
masters = sorted({master for _, master in srams})

NOTES = f"""{args.top} hand-off
{'=' * (len(args.top) + 9)}

These files describe the routed and signed-off layout of the {args.top} block. They are written by
`make handoff` and are not edited by hand.

SRAMs
-----
The {len(srams)} SRAMs ({', '.join(masters)}) are the kit's abstracts without layout. The DEF places
the LEF abstract, and the GDS holds an empty cell of that name at each place. The chip must put
the real macros in their stead before its own DRC and LVS. Instances:
{', '.join(sorted(name for name, _ in srams))}.

Layout, netlist and parasitics
------------------------------
{args.top}.def and {args.top}.gds are the routed layout. {args.top}.v is its netlist, scan chains included;
tap, fill and decap cells, which have no signal pins, are left out of it.
{args.top}_slow.spef (slow corner, maximum RC) and {args.top}_fast.spef (fast corner, minimum RC) are
one and the same extraction, because the kit has a single set of extraction rules, which serves
both corners. They are the parasitics that sign-off timed.

Timing views and abstract
-------------------------
{args.top}_slow.lib and {args.top}_fast.lib are written each in a session with its corner alone, from the
functional constraints with both test pins held at 0, without input drivers, and with the resets,
which are synchronized inside the block, cut from every arc and check. Paths through
an SRAM are estimates, because the SRAM has a typical timing view only. {args.top}.lef is the
abstract, with every layer in use blocked over the die.

Constraints
-----------
{args.top}_func_slow.sdc and {args.top}_shift_slow.sdc time the block on its own at SS, and
{args.top}_func_fast.sdc and {args.top}_shift_fast.sdc at FF, with the netlist and the corner's SPEF,
clocks propagated, and need no other file. Sign-off counts the port budgets from the register
nearest each clock's mean arrival at each corner, which is another register at SS than at FF, and
each file names the register of its corner, with its arrival in the head. The two files of a mode
differ in these reference pins alone. Time each corner with its own file.
In shift mode the clock passes the ICG cells only once the kit's condition on the CLK to GCLK
arc of the open gate is taken off, as scripts/icg_liberty.py does; OpenSTA otherwise leaves the
gated registers untimed.

Reports
-------
reports/ holds sign-off's timing reports of this layout at SS and FF, the clock insertion delay
and skew, slew and capacitance, and the power over the sustained and idle windows with standard
cells and SRAMs apart. reports/index.txt names the source of each.

Files
-----
"""

rows = []
for path in sorted(folder.rglob("*")):
    relative = path.relative_to(folder)
    if not path.is_file() or relative.parts[0] == "work" or relative.name == "NOTES.txt":
        continue
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    rows.append(f"{str(relative):40s} {path.stat().st_size:>12d}  {sha.hexdigest()}")
(folder / "NOTES.txt").write_text(NOTES + f"{'file':40s} {'bytes':>12s}  sha256\n" + "\n".join(rows) + "\n")
print(f"handoff_notes: {folder / 'NOTES.txt'}, {len(rows)} files")
