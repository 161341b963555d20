#!/usr/bin/env python3
"""Carry a pins file over to another outline: the same signal pins on the same edges, in the
same order along each edge, on the same layers and with the same shapes.

Each pin's place along its edge is scaled by the ratio of the new edge to the old one and put
on the nearest routing track of its layer, at least as many tracks from its neighbour as the
closest pair of the old edge. Its distance from the die edge is kept. The supply pins are left
out, since the grid makes them.
"""
import argparse
import hashlib
import math
import os
import re
import sys

from outline import settings_of

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def tracks_of(path, scale):
    """Offset and pitch of each layer's tracks in DEF units, by direction."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", line)
            if found and found.group(1) not in tracks:
                x_offset, x_pitch, y_offset, y_pitch = (round(float(value) * scale) for value in found.groups()[1:])
                tracks[found.group(1)] = {"x": (x_offset, x_pitch), "y": (y_offset, y_pitch)}
    return tracks


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins_def", help="pins file of the release whose pins are carried over")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="flow settings that hold the new outline and margins, the level's own last")
    parser.add_argument("--tracks", default=os.path.join(platform, "openRoad", "make_tracks.tcl"))
    parser.add_argument("--level", required=True, help="level name for the header, such as lanes2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.pins_def, "rb") as handle:
        raw = handle.read()
    digest = hashlib.sha256(raw).hexdigest()
    text = raw.decode()

    header = [line for line in text.splitlines() if line.split(maxsplit=1)[:1] and line.split()[0] in KEPT]
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        sys.exit(f"pins_for_outline: {args.pins_def} lacks UNITS, a DIEAREA from the origin or PINS")
    scale = int(units.group(1))
    old_width, old_height = int(die.group(1)), int(die.group(2))

    settings = settings_of(args.settings)
    try:
        core_width, core_height = (float(value) for value in settings["outline"])
        margin_x = float(settings["core_margin_x"][0])
        margin_y = float(settings["core_margin_y"][0])
    except (KeyError, ValueError):
        sys.exit(f"pins_for_outline: no two-number outline or margins in {' '.join(args.settings)}")
    width = round((core_width + 2 * margin_x) * scale)
    height = round((core_height + 2 * margin_y) * scale)
    tracks = tracks_of(args.tracks, scale)

    # PINS BY EDGE
    records = [record.strip("\n") for record in section.group(2).split(";") if record.strip()]
    edges = {"left": [], "right": [], "bottom": [], "top": []}
    for index, record in enumerate(records):
        if " + SPECIAL " in record:
            continue
        place = PLACE.search(record)
        layer = re.search(r"LAYER (\S+)", record)
        if not place or not layer or place.group(4) != "N":
            sys.exit(f"pins_for_outline: unreadable or turned pin: {record.strip()[:60]}")
        x, y = int(place.group(2)), int(place.group(3))
        distances = {"left": x, "right": old_width - x, "bottom": y, "top": old_height - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("left", "right") else x, index, record, place, layer.group(1)))

    # NEW PLACES
    placed = {}
    for edge, pins in edges.items():
        if not pins:
            continue
        pins.sort(key=lambda pin: pin[0])
        along = "y" if edge in ("left", "right") else "x"
        ratio = (height / old_height) if along == "y" else (width / old_width)
        layers = {pin[4] for pin in pins}
        if len(layers) > 1 and len({tracks[layer][along] for layer in layers}) > 1:
            sys.exit(f"pins_for_outline: the {edge} edge mixes layers of unlike tracks: {sorted(layers)}")
        offset, pitch = tracks[pins[0][4]][along]
        gaps = [later[0] - earlier[0] for earlier, later in zip(pins, pins[1:])]
        least = max(1, math.ceil(min(gaps) / pitch)) if gaps else 1
        last = None
        for position, index, record, place, layer in pins:
            track = round((position * ratio - offset) / pitch)
            if last is not None and track < last + least:
                track = last + least
            last = track
            new = offset + track * pitch
            x, y = int(place.group(2)), int(place.group(3))
            if edge == "left":
                x, y = x, new
            elif edge == "right":
                x, y = width - (old_width - x), new
            elif edge == "bottom":
                x, y = new, y
            else:
                x, y = new, height - (old_height - y)
            if not (0 <= x <= width and 0 <= y <= height):
                sys.exit(f"pins_for_outline: the {edge} edge holds too many pins for the new outline")
            placed[index] = (record[:place.start()] + f"+ {place.group(1)} ( {x} {y} ) N" + record[place.end():]).rstrip()

    with open(args.out, "w") as out:
        out.write(f"# Pins of level {args.level}, written by scripts/pins_for_outline.py from {args.pins_def}\n")
        out.write(f"# (sha256 {digest}) for a die of {width / scale:.3f} x {height / scale:.3f} um.\n")
        out.write("\n".join(header) + "\n")
        out.write(f"DIEAREA ( 0 0 ) ( {width} {height} ) ;\n")
        out.write(f"PINS {len(placed)} ;\n" + "".join(placed[index] + " ;\n" for index in sorted(placed)))
        out.write("END PINS\nEND DESIGN\n")
    counts = ", ".join(f"{len(pins)} {edge}" for edge, pins in edges.items() if pins)
    print(f"pins_for_outline: {len(placed)} pins ({counts}) of {args.pins_def} on a die of "
          f"{width / scale:.3f} x {height / scale:.3f} um, written to {args.out}")


if __name__ == "__main__":
    main()
