import math
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import numpy as np

from units import EXTRA, FILL_MASTERS, FLOW_ADDED, UNITS, UNTRACED, trace

if len(sys.argv) != 3:
    sys.exit("usage: placement_picture.py DEF PNG")
layout_file, picture = sys.argv[1], sys.argv[2]


def fail(message):
    sys.exit(f"placement_picture: {message}; no picture written")


# LIBRARY
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the cell library cannot be found")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
masters = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"):
    current = pin = None
    with open(os.path.join(platform, "lef", name)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = words[1]
                masters[current] = {"size": None, "block": False, "outputs": set(), "clocks": set()}
            elif current is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [current]:
                current = None
            elif words[0] == "CLASS" and pin is None:
                masters[current]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[current]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[current]["outputs"].add(pin)
            elif words[0] == "USE" and words[1] == "CLOCK" and pin:
                masters[current]["clocks"].add(pin)

# DEF
if not os.path.isfile(layout_file):
    fail(f"{layout_file} does not exist")
scale = None
die = None
cells = []          # name, master, source, x, y, width, height in um
index = {}
ports = []
nets = []           # (cell, pin) lists; a port appears as (None, name)
section = None
expected = {}
with open(layout_file) as layout:
    for line in layout:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", text)]
            elif re.match(r"(COMPONENTS|PINS|NETS) \d+", text):
                section = text.split()[0]
                expected[section] = int(text.split()[1])
                record = ""
            continue
        if text == f"END {section}":
            section = None
            continue
        if section == "COMPONENTS":
            record += " " + text
            if not text.endswith(";"):
                continue
            words = record.split()
            record = ""
            name = words[1].replace("\\", "")
            if words[2] not in masters:
                fail(f"component {name} uses {words[2]}, which no library file defines")
            master = masters[words[2]]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if place is None:
                fail(f"component {name} is not placed")
            width, height = master["size"]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            source = re.search(r"\+ SOURCE (\w+)", " ".join(words))
            index[name] = len(cells)
            cells.append((name, words[2], source.group(1) if source else "NETLIST",
                          int(place.group(1)) / scale, int(place.group(2)) / scale, width, height))
        elif section == "PINS":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if text.startswith("- "):
                special = "+ SPECIAL" in text
            if place and not special:
                ports.append((int(place.group(1)) / scale, int(place.group(2)) / scale))
        elif section == "NETS":
            if text.startswith("- "):
                collecting = True
                nets.append([])
                text = re.sub(r"^- \S+", "", text)
            if not collecting:
                continue
            stop = re.search(r"(^|\s)(\+|;)", text)
            if stop:
                text = text[:stop.start()]
                collecting = False
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                nets[-1].append((None, pin) if instance == "PIN" else (instance.replace("\\", ""), pin))

if scale is None or die is None:
    fail(f"{layout_file} has no UNITS or DIEAREA line")
if "COMPONENTS" not in expected or not cells:
    fail(f"{layout_file} has no COMPONENTS section, or it is empty")
if "NETS" not in expected or not nets:
    fail(f"{layout_file} has no NETS section, so logic cells cannot be traced to units")
if len(cells) != expected["COMPONENTS"] or len(nets) != expected["NETS"]:
    fail(f"read {len(cells)} components and {len(nets)} nets, but the DEF declares "
         f"{expected['COMPONENTS']} and {expected['NETS']}")
die = [value / scale for value in die]

# CLASSES
# Synthesis keeps names on registers, clock gates and macros only. Its other cells are
# numbered (_012345_) and take their unit from the netlist further down. The source
# attribute is read before the name because the flow names some tie cells after the
# register they serve.
count = len(cells)
unit = np.full(count, -1)
kind = [""] * count
matched = Counter()
for number, (name, master, source, *_) in enumerate(cells):
    if source == "DIST" or master.startswith(FILL_MASTERS):
        kind[number] = "fill"
    elif masters[master]["block"]:
        kind[number] = "macro"
    elif re.fullmatch(r"_\d+_", name):
        kind[number] = "logic"
    else:
        kind[number] = "flow"
    if source in ("DIST", "TIMING"):
        continue
    for position, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            unit[number] = position
            if kind[number] == "flow":
                kind[number] = "named"
            matched[position] += 1
            break
# A build of two or four lanes has no lanes above its count; the lanes found must run from lane 0 up.
lanes = sum(1 for position, (label, _, _) in enumerate(UNITS) if label.startswith("lane ") and matched[position])
for position, (label, prefixes, _) in enumerate(UNITS):
    spare_lane = label.startswith("lane ") and int(label.split()[1]) >= max(lanes, 2)
    if not matched[position] and not spare_lane:
        fail(f"no cell of unit '{label}' ({', '.join(prefixes)}) in {layout_file}")

# TRACING
drivers = {}
inputs = defaultdict(list)
outputs = defaultdict(list)
for net, pins in enumerate(nets):
    for instance, pin in pins:
        if instance is None:
            continue
        if instance not in index:
            fail(f"a net connects {instance}, which is not a component")
        number = index[instance]
        master = masters[cells[number][1]]
        if pin in master["outputs"]:
            drivers[net] = number
            outputs[number].append(net)
        elif pin not in master["clocks"]:
            inputs[number].append(net)
sinks = defaultdict(list)
for number, connected in inputs.items():
    for net in connected:
        sinks[net].append(number)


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
print(f"{logic_total} numbered logic cells: {backward} traced to the registers they feed, "
      f"{forward} to the registers that drive them, {logic_total - backward - forward} untraced")

# TABLE
names = [label for label, _, _ in UNITS] + [label for label, _ in EXTRA]
drawn = [number for number in range(count) if kind[number] in ("logic", "named", "flow")]
centre_x = np.array([cells[number][3] + cells[number][5] / 2 for number in range(count)])
centre_y = np.array([cells[number][4] + cells[number][6] / 2 for number in range(count)])
area = np.array([cells[number][5] * cells[number][6] for number in range(count)])
drawn_unit = unit[drawn]
print(f"{'unit':<24} {'cells':>6} {'area um2':>9} {'x um':>6} {'y um':>6}   90% of cells within x, y (um)")
for position, label in enumerate(names):
    members = np.array(drawn)[drawn_unit == position]
    if members.size == 0:
        print(f"{label:<24} {0:>6}")
        continue
    weight = area[members]
    x = float(np.average(centre_x[members], weights=weight))
    y = float(np.average(centre_y[members], weights=weight))
    distance = np.hypot(centre_x[members] - x, centre_y[members] - y)
    nearest = members[np.argsort(distance)[:math.ceil(0.9 * members.size)]]
    box = (centre_x[nearest].min(), centre_x[nearest].max(), centre_y[nearest].min(), centre_y[nearest].max())
    print(f"{label:<24} {members.size:>6} {weight.sum():>9.1f} {x:>6.1f} {y:>6.1f}   "
          f"{box[0]:.1f}-{box[1]:.1f}, {box[2]:.1f}-{box[3]:.1f}")
omitted = kind.count("fill")
print(f"{'fill, decap, taps':<24} {omitted:>6} (not drawn)")

# PICTURE
# Cells are painted on a raster three times finer than the picture, and each picture
# pixel takes the unit that covers most of it, so that cells thinner than a pixel still show.
width = 1200
margin = 20
fine = 3
pixels_per_um = (width - 2 * margin) / (die[2] - die[0])
plot_width = width - 2 * margin
plot_height = round((die[3] - die[1]) * pixels_per_um)
classes = np.zeros((plot_height * fine, plot_width * fine), dtype=np.uint8)
step = pixels_per_um * fine
for number in drawn:
    _, _, _, x, y, cell_width, cell_height = cells[number]
    left = math.floor((x - die[0]) * step)
    right = max(math.floor((x + cell_width - die[0]) * step), left + 1)
    top = math.floor((die[3] - y - cell_height) * step)
    bottom = max(math.floor((die[3] - y) * step), top + 1)
    classes[top:bottom, left:right] = unit[number] + 1
cover = np.stack([(classes == value).reshape(plot_height, fine, plot_width, fine).sum(axis=(1, 3))
                  for value in range(len(names) + 1)])
cover[0] = 0
dominant = cover.argmax(axis=0)
palette = np.array([[255, 255, 255]] + [[int(colour[i:i + 2], 16) for i in (1, 3, 5)]
                                        for colour in [c for _, _, c in UNITS] + [c for _, c in EXTRA]],
                   dtype=np.uint8)
plot = palette[dominant]

# TEXT
font = db.TextGenerator.default_generator()


def lettering(text, size):
    step = 100 / size
    columns = math.ceil(len(text) * 600 / step) + 1
    rows = math.ceil(900 / step)
    # the library's font has capitals only
    shapes = font.text(text.upper(), 0.001, 1.0)
    raster = shapes.rasterize(db.Point(0, -150), db.Vector(step, step), columns, rows)
    return np.array(raster)[::-1] / (step * step)


def write(image, text, left, top, size=2, colour=(0, 0, 0)):
    alpha = lettering(text, size)
    rows, columns = alpha.shape
    rows = min(rows, image.shape[0] - top)
    columns = min(columns, image.shape[1] - left)
    alpha = alpha[:rows, :columns, None]
    region = image[top:top + rows, left:left + columns]
    region[:] = region * (1 - alpha) + np.array(colour) * alpha


# MACROS AND PINS
def box(image, left, top, right, bottom, colour, thickness=2):
    image[top:top + thickness, left:right] = colour
    image[bottom - thickness:bottom, left:right] = colour
    image[top:bottom, left:left + thickness] = colour
    image[top:bottom, right - thickness:right] = colour


def to_plot(x, y):
    return round((x - die[0]) * pixels_per_um), round((die[3] - y) * pixels_per_um)


for number in range(count):
    if kind[number] != "macro":
        continue
    name, _, _, x, y, macro_width, macro_height = cells[number]
    left, bottom = to_plot(x, y)
    right, top = to_plot(x + macro_width, y + macro_height)
    plot[top:bottom, left:right] = 255
    box(plot, left, top, right, bottom, (0, 0, 0))
    label = name.split(".")[0]
    size = 1.5
    while len(label) * 6 * size > right - left - 6 and size > 1:
        size -= 0.5
    write(plot, label, left + (right - left - round(len(label) * 6 * size)) // 2, (top + bottom) // 2 - 6, size)
for x, y in ports:
    column, row = to_plot(x, y)
    column = min(max(column, 2), plot_width - 3)
    row = min(max(row, 2), plot_height - 3)
    plot[row - 2:row + 3, column - 2:column + 3] = (0, 0, 0)
box(plot, 0, 0, plot_width, plot_height, (0, 0, 0), 1)

# LAYOUT OF THE PICTURE
title = 40
columns = 3
line = 24
legend_rows = math.ceil(len(names) / columns)
notes = [
    "Numbered logic is coloured by the registers it feeds. Fill, decap and tap cells are not drawn.",
    "Black squares are the pins. Outlines are the SRAM macros, named by wrapper.",
]
height = title + plot_height + 16 + legend_rows * line + 8 + len(notes) * 20 + margin
image = np.full((height, width, 3), 255, dtype=np.float64)
write(image, f"{os.path.basename(layout_file)}: standard cells by unit, "
             f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um", margin, 12)
image[title:title + plot_height, margin:margin + plot_width] = plot
top = title + plot_height + 16
column_width = plot_width // columns
for position, label in enumerate(names):
    left = margin + (position // legend_rows) * column_width
    row = top + (position % legend_rows) * line
    image[row:row + 16, left:left + 28] = palette[position + 1]
    box(image, left, row, left + 28, row + 16, (0, 0, 0), 1)
    cells_drawn = int(np.count_nonzero(drawn_unit == position))
    write(image, f"{label} ({cells_drawn})", left + 38, row + 1)
top += legend_rows * line + 8
for note in notes:
    write(image, note, margin, top, 1.5, (60, 60, 60))
    top += 20

# PNG
# The text chunks name the generator and the layout, because the picture is a
# generated file that is committed.
pixels = np.clip(np.rint(image), 0, 255).astype(np.uint8)
raw = np.concatenate([np.zeros((height, 1), dtype=np.uint8), pixels.reshape(height, width * 3)], axis=1)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
comments = [(b"Software", b"flow/placement_picture.py"),
            (b"Source", os.path.basename(layout_file).encode()),
            (b"Comment", b"Generated by flow/placement_picture.py from the finished layout, not edited by hand.")]
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                 + b"".join(chunk(b"tEXt", key + b"\0" + value) for key, value in comments)
                 + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b""))
print(f"wrote {picture}, {width} x {height} px")
