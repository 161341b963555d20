"""Spare cells of a routed layout: share of the instances, reach from the cell area, and use."""
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

from layout_reader import LayoutError, read_def, read_lefs

NAME = re.compile(r"^(spare_x\d+_y\d+)_([a-z0-9]+)_(\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed DEF")
parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings that hold spare_mix")
parser.add_argument("--min-share", type=float, default=1.0, help="spare cells in percent of the instances")
parser.add_argument("--max-reach", type=float, default=15.0, help="um from any point of the cell area to a complete group")
parser.add_argument("--sample", type=float, default=1.0, help="um between the points of the cell area")
parser.add_argument("--report-only", action="store_true", help="print the figures, hold no bar (a layout after an ECO)")
parser.add_argument("--map", help="write the map of the groups as a reStructuredText table")
arguments = parser.parse_args()

try:
    masters = read_lefs()
    layout = read_def(arguments.layout)
    with open(arguments.settings) as settings:
        match = re.search(r"set spare_mix \{([^}]*)\}", settings.read())
    if not match:
        raise LayoutError(f"no spare_mix in {arguments.settings}")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise LayoutError(f"spare_mix in {arguments.settings} is not a list of role and cell")
    mix = Counter(words[index] for index in range(0, len(words), 2))
    cells_of_role = {words[index]: words[index + 1] for index in range(0, len(words), 2)}
except (LayoutError, OSError) as error:
    print(f"check-spares: {error}")
    sys.exit(1)

faults = []
units = layout.units

# GROUPS
groups = defaultdict(list)
ties = defaultdict(set)
for instance, master in layout.instances.items():
    match = NAME.match(instance)
    if not match:
        continue
    group, role, _ = match.groups()
    if master not in masters:
        faults.append(f"{instance} has the unknown cell {master}")
        continue
    if role == "tie":
        if masters[master].kind != "CORE TIELOW":
            faults.append(f"{instance} is a {master}, not a tie-low cell")
        for pin, net in layout.pins[instance].items():
            ties[group].add(net)
        continue
    if role not in cells_of_role or not master.startswith(cells_of_role[role] + "_"):
        faults.append(f"{instance} is a {master}, which the mix does not hold as {role}")
        continue
    if instance not in layout.places:
        faults.append(f"{instance} is not placed")
        continue
    groups[group].append((instance, role, master))

# USE
# A spare is unused while each input sits on its group's tie nets and no output drives a net.
def unused(group, instance, master):
    for pin, (direction, use) in masters[master].pins.items():
        if use in ("POWER", "GROUND"):
            continue
        net = layout.pins[instance].get(pin)
        if direction == "INPUT" and net not in ties[group]:
            return False
        if direction == "OUTPUT" and net is not None and len(layout.nets[net]) > 1:
            return False
    return True

used = []
complete = []
for group, members in sorted(groups.items()):
    roles = Counter(role for _, role, master in members if unused(group, _, master))
    used.extend((instance, master) for instance, _, master in members if not unused(group, instance, master))
    if roles == mix:
        complete.append(group)

spare_count = sum(len(members) for members in groups.values())
logic = [name for name, master in layout.instances.items()
         if master in masters and not masters[master].physical and not masters[master].block]
share = 100.0 * spare_count / len(logic) if logic else 0.0

# REACH
# The distance from a point to a group is that to the group's farthest cell, so that a whole
# group lies within the reach.
height = max(master.size[1] for master in masters.values() if master.kind == "CORE TIELOW")
step = round(arguments.sample * units)
points = []
last_y = None
for x0, y0, x1, _ in sorted(layout.rows, key=lambda row: row[1]):
    if last_y is not None and y0 != last_y and y0 - last_y < step:
        continue
    last_y = y0
    points.extend((x, y0 + height * units / 2) for x in range(x0 + step // 2, x1, step))
if not layout.rows or not points:
    faults.append("the layout has no rows")
worst = (0.0, None)
if points and complete:
    points = numpy.array(points, dtype=float)
    reach = numpy.full(len(points), numpy.inf)
    for group in complete:
        centres = []
        for instance, _, master in groups[group]:
            x, y = layout.places[instance]
            width, tall = masters[master].size
            centres.append((x + width * units / 2, y + tall * units / 2))
        distance = numpy.zeros(len(points))
        for x, y in centres:
            distance = numpy.maximum(distance, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
        reach = numpy.minimum(reach, distance)
    index = int(numpy.argmax(reach))
    worst = (reach[index] / units, (points[index][0] / units, points[index][1] / units))
elif points:
    worst = (float("inf"), None)

# REPORT
print(f"spare groups {len(groups)}, complete {len(complete)}, mix {sum(mix.values())} cells "
      + " ".join(f"{role} {count}" for role, count in mix.items()))
print(f"spare cells {spare_count} of {len(logic)} instances without tap, fill and decap: {share:.2f}%"
      + ("" if arguments.report_only else f" (bar {arguments.min_share:.1f}%)"))
where = f" at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um" if worst[1] else ""
print(f"reach from the cell area to a complete group: at most {worst[0]:.2f} um{where}, over {len(points)} points"
      + ("" if arguments.report_only else f" (bar {arguments.max_reach:.1f} um)"))
print(f"spare cells used {len(used)}" + (", the first 60:" if len(used) > 60 else ""))
for instance, master in sorted(used)[:60]:
    nets = ", ".join(f"{pin} {net}" for pin, net in sorted(layout.pins[instance].items()))
    print(f"  {instance} {master}: {nets}")
if not arguments.report_only:
    if share < arguments.min_share:
        faults.append(f"spare cells are {share:.2f}% of the instances, under {arguments.min_share:.1f}%")
    if worst[0] > arguments.max_reach:
        faults.append(f"a point of the cell area lies {worst[0]:.2f} um from the nearest complete group")
if arguments.map:
    used_by_group = defaultdict(list)
    for instance, _ in used:
        used_by_group[NAME.match(instance).group(1)].append(NAME.match(instance).group(2) + "_" + NAME.match(instance).group(3))
    lines = [".. Generated by scripts/check_spares.py --map from the routed DEF; do not edit.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Group", "     - Centre x (um on the die)", "     - Centre y (um on the die)", "     - Cells", "     - Used"]
    for group in sorted(groups, key=lambda name: (int(name.split("_y")[1]), int(name[7:10]))):
        members = groups[group]
        x = sum(layout.places[instance][0] + masters[master].size[0] * units / 2 for instance, _, master in members) / len(members)
        y = sum(layout.places[instance][1] + masters[master].size[1] * units / 2 for instance, _, master in members) / len(members)
        cells = ", ".join(sorted(used_by_group[group])) if used_by_group[group] else "none"
        lines += [f"   * - {group}", f"     - {x / units:.1f}", f"     - {y / units:.1f}", f"     - {len(members)}", f"     - {cells}"]
    with open(arguments.map, "w") as out:
        out.write("\n".join(lines) + "\n")
for fault in faults:
    print(f"FAULT {fault}")
print("check-spares:", "FAIL" if faults else "pass")
sys.exit(1 if faults else 0)
