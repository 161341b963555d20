#!/usr/bin/env python3
"""Write the pin placement of a routed DEF as a DEF of its own: outline, rows, pins and macros.

The floorplan places the block's pins from this file, and sign-off's frozen check compares
each layout's pins, pin order, outline and ports with it. That check needs cells in its start,
so the SRAMs come along.
"""
import argparse
import hashlib
import re
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the release whose pins are kept")
    parser.add_argument("--release", required=True, help="release name for the header, such as 1.3")
    parser.add_argument("--of", help="what the header names in place of the release, such as a level's freeze")
    parser.add_argument("--macro", default="fakeram_256x64", help="master of the macros that are kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file, "rb") as handle:
        raw = handle.read()
    digest = hashlib.sha256(raw).hexdigest()
    lines = raw.decode().splitlines()

    header, rows, pins, macros = [], [], [], []
    in_pins = False
    for line in lines:
        if line.strip().startswith("- ") and f" {args.macro} " in line:
            macros.append(line)
            continue
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if in_pins:
            pins.append(line)
            if line.startswith("END PINS"):
                in_pins = False
        elif word == "PINS":
            in_pins = True
            pins.append(line)
        elif word in KEPT:
            header.append(line)
        elif word == "ROW":
            rows.append(line)

    missing = [word for word in KEPT if not any(line.startswith(word) for line in header)]
    if missing or not rows or not macros or not pins or not pins[-1].startswith("END PINS"):
        sys.exit(f"pins_from_def: {args.def_file} lacks {', '.join(missing) or 'rows, macros or a whole PINS section'}")
    count = int(re.match(r"PINS (\d+) ;", pins[0]).group(1))
    placed = sum(1 for line in pins if line.strip().startswith("- "))
    if placed != count:
        sys.exit(f"pins_from_def: PINS says {count}, {placed} found")

    with open(args.out, "w") as out:
        out.write(f"# Pins, outline and rows of {args.of or 'release ' + args.release}, written by scripts/pins_from_def.py\n")
        out.write(f"# from its routed DEF (sha256 {digest}).\n")
        out.write("\n".join(header + rows + pins) + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n" + "\n".join(macros) + "\nEND COMPONENTS\nEND DESIGN\n")
    print(f"pins_from_def: {count} pins, {len(rows)} rows and {len(macros)} macros of {args.def_file} written to {args.out}")


if __name__ == "__main__":
    main()
