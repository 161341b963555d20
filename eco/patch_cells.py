"""Maps the symmetric FIR saturation onto spare cells of the routed base layout.

Each 16-bit FIR result part k of the network's output_word registers gets
bit0 = b0 | (b15 & b[14:1] == 0), built from one complete spare group near the part's
registers. The edits are written as lines for the ECO's edit session:
    pin INSTANCE PIN NET     connect the pin to the net, creating the net if it is new
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, "scripts")
from layout_reader import LayoutError, read_def, read_lefs  # noqa: E402

REGISTER = "u_engine.u_network.output_word[{}]$_DFF_P_"
SPARE = re.compile(r"^(spare_x\d+_y\d+)_([a-z0-9]+)_(\d+)$")
PARTS = 4

# GATES OF ONE PART
# (spare role and index, {pin: signal}, output pin, output signal). b0 .. b15 are the old
# saturated bits at the register D pins. A NOR2 comes from a wider cell with inputs joined.
GATES = [
    ("nor3_0", {"A": "b1", "B": "b2", "C": "b3"}, "Y", "zero1"),
    ("nor3_1", {"A": "b4", "B": "b5", "C": "b6"}, "Y", "zero2"),
    ("nor2_0", {"A": "b7", "B": "b8"}, "Y", "zero3"),
    ("aoi21_0", {"A1": "b9", "A2": "b9", "B": "b10"}, "Y", "zero4"),
    ("aoi22_0", {"A1": "b11", "A2": "b11", "B1": "b12", "B2": "b12"}, "Y", "zero5"),
    ("oai22_0", {"A1": "b13", "A2": "b14", "B1": "b13", "B2": "b14"}, "Y", "zero6"),
    ("nand3_0", {"A": "zero1", "B": "zero2", "C": "zero3"}, "Y", "low_n"),
    ("nand3_1", {"A": "zero4", "B": "zero5", "C": "zero6"}, "Y", "high_n"),
    ("mux_1", {"A1": "low_n", "A2": "low_n", "B1": "high_n", "B2": "high_n"}, "Y", "not_zero"),
    ("inv_0", {"A": "b15"}, "Y", "sign_n"),
    ("inv_1", {"A": "b0"}, "Y", "bit0_n"),
    ("oai21_0", {"A1": "sign_n", "A2": "not_zero", "B": "bit0_n"}, "Y", "bit0"),
]

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed base DEF")
parser.add_argument("--edits", required=True, help="edit lines for the ECO's edit session")
parser.add_argument("--report", required=True, help="gates and spares, for the run record")
arguments = parser.parse_args()

try:
    masters = read_lefs()
    layout = read_def(arguments.layout)
except LayoutError as error:
    print(f"patch_cells: {error}")
    sys.exit(1)


def centre(instance):
    x, y = layout.places[instance]
    width, height = masters[layout.instances[instance]].size
    return x + width * layout.units / 2, y + height * layout.units / 2


# FREE GROUPS
groups = defaultdict(dict)
ties = defaultdict(set)
for instance in layout.instances:
    match = SPARE.match(instance)
    if match:
        group, role, index = match.groups()
        if role == "tie":
            ties[group].update(layout.pins[instance].values())
        else:
            groups[group][f"{role}_{index}"] = instance


def free(group):
    for instance in groups[group].values():
        for pin, net in layout.pins[instance].items():
            direction = masters[layout.instances[instance]].pins.get(pin, ("INPUT",))[0]
            if direction == "INPUT" and net not in ties[group]:
                return False
            if direction == "OUTPUT" and len(layout.nets[net]) > 1:
                return False
    return all(role in groups[group] for role, *_ in GATES)


edits = []
report = []
taken = set()
for part in range(PARTS):
    registers = [REGISTER.format(16 * part + bit) for bit in range(16)]
    bits = {}
    for bit, register in enumerate(registers):
        if register not in layout.instances or "D" not in layout.pins[register]:
            print(f"patch_cells: {register} or its D pin is missing")
            sys.exit(1)
        bits[f"b{bit}"] = layout.pins[register]["D"]
    points = [centre(register) for register in registers]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    candidates = [group for group in groups if group not in taken and free(group)]
    if not candidates:
        print(f"patch_cells: no complete spare group left for part {part}")
        sys.exit(1)

    def distance(group):
        gx, gy = centre(groups[group]["nand3_0"])
        return abs(gx - x) + abs(gy - y)

    group = min(candidates, key=distance)
    taken.add(group)
    signals = dict(bits)
    for role, pins, output, signal in GATES:
        signals.setdefault(signal, f"eco_fir{part}_{signal}")
    report.append(f"part {part} (output_word[{16 * part + 15}:{16 * part}]): registers at "
                  f"({x / layout.units:.1f}, {y / layout.units:.1f}) um, group {group} "
                  f"{distance(group) / layout.units:.1f} um away")
    for role, pins, output, signal in GATES:
        instance = groups[group][role]
        for pin, name in pins.items():
            edits.append(f"pin {instance} {pin} {signals[name]}")
        edits.append(f"pin {instance} {output} {signals[signal]}")
        report.append(f"  {instance} {layout.instances[instance]}: "
                      + ", ".join(f"{pin} {name}" for pin, name in pins.items()) + f" -> {signal}")
    edits.append(f"pin {registers[0]} D {signals['bit0']}")
    report.append(f"  {registers[0]} D -> bit0 (was {bits['b0']})")

with open(arguments.edits, "w") as out:
    out.write("\n".join(edits) + "\n")
with open(arguments.report, "w") as out:
    out.write("\n".join(report) + "\n")
print(f"patch_cells: {PARTS} parts, {len(GATES) * PARTS} spare cells, {len(edits)} pin edits")
