#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Join the SS and FF constraints of a mode into one hand-off SDC.")
parser.add_argument("slow", help="prefix of the SS session's .sdc and .tsv")
parser.add_argument("fast", help="prefix of the FF session's .sdc and .tsv")
parser.add_argument("--mode", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

CORNERS = ("SS", "FF")
DELAY = re.compile(r"^set_(input|output)_delay ")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
LIBRARY = re.compile(r" -library \S+")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def arrivals(path):
    table = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if ended:
            fail(f"{path}:{number}: a line after the end")
        if fields == ["end"]:
            ended = True
        elif len(fields) == 5 and fields[0] == "arrival":
            try:
                table.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line!r}")
        else:
            fail(f"{path}:{number}: cannot read {line!r}")
    if not ended:
        fail(f"{path} stops before its end line")
    return table


def constraints(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    chosen = {}
    for number, line in enumerate(lines, 1):
        reference = REFERENCE.search(line)
        if not reference:
            continue
        clock = CLOCK.search(line)
        if not DELAY.match(line) or not clock:
            fail(f"{path}:{number}: a reference pin outside a port delay: {line!r}")
        chosen.setdefault(clock.group(1), set()).add(reference.group(1))
    for clock, pins in chosen.items():
        if len(pins) != 1:
            fail(f"{path}: {clock} counts from {len(pins)} registers")
    return lines, {clock: pins.pop() for clock, pins in chosen.items()}


def masked(lines):
    return [LIBRARY.sub("", REFERENCE.sub("-reference_pin REGISTER", line)) for line in lines]


# INPUTS
tables = {corner: arrivals(prefix + ".tsv") for corner, prefix in zip(CORNERS, (args.slow, args.fast))}
written = {corner: constraints(prefix + ".sdc") for corner, prefix in zip(CORNERS, (args.slow, args.fast))}
if masked(written["SS"][0]) != masked(written["FF"][0]):
    fail("the SS and FF sessions wrote other constraints besides the reference pins")
if written["SS"][1].keys() != written["FF"][1].keys():
    fail("the SS and FF sessions give port budgets on other clocks")

# REFERENCE REGISTERS
# Sign-off counts a port budget at each corner from the register nearest that corner's mean
# arrival, setup from its late arrival and hold from its early one. OpenSTA keeps one reference
# pin for each port and clock, so one register serves both corners and both sides here, and
# each side's delays are corrected by a fixed time. A path is off by that time's difference from
# the register's offset at the corner, but a path to an output under a path delay with
# -ignore_clock_latency drops the reference's arrival and is off by the time itself. The time
# is held near zero only on the sides that such exceptions bound. Held there on the hold side as
# well, it rules out every register that fits both corners when the two references sit on
# differently gated branches of the tree. The register and the times leave the least error.
statements, pending = [], ""
for line in written["SS"][0]:
    pending += line[:-1] if line.endswith("\\") else line
    if not line.endswith("\\"):
        statements.append(pending)
        pending = ""
latency_free = {side for side in ("min", "max") for statement in statements
                if statement.startswith(f"set_{side}_delay ") and "-ignore_clock_latency" in statement.split()}
picked = {}
for clock in sorted(written["SS"][1]):
    pins = set(tables["SS"].get(clock, {})) & set(tables["FF"].get(clock, {}))
    target = {}
    for corner in CORNERS:
        chosen = written[corner][1][clock]
        if chosen not in pins:
            fail(f"no arrival at {chosen}, the {corner} reference register of {clock}")
        target[corner] = tables[corner][clock][chosen]
    ranked = []
    for pin in sorted(pins):
        shift, left = {}, 0.0
        for side, index in (("min", 0), ("max", 1)):
            points = [tables[corner][clock][pin][index] - target[corner][index] for corner in CORNERS]
            points += [0.0] if side in latency_free else []
            shift[side] = (max(points) + min(points)) / 2
            left = max(left, (max(points) - min(points)) / 2)
        ranked.append((round(left, 3), pin, shift, left))
    if not ranked:
        fail(f"no register of {clock} has an arrival at both corners")
    picked[clock] = min(ranked, key=lambda entry: entry[:2])[1:]

# OUTPUT
header = [
    f"# dspc, mode {args.mode}: constraints of the routed block, for timing it on its own",
    "# Generated by scripts/handoff_sdc.py (make handoff); do not edit.",
    "# Times are in ps and capacitances in fF. Clocks are propagated through the routed tree.",
    "# Port budgets count from the clock arrival at the register nearest each clock's mean arrival,",
    "# which is another register at SS and at FF. One register stands in for both below, and each",
    "# side's budget is corrected for its offset: input delays are the budget less the time given",
    "# and output delays the budget plus it. The budgets then hold at SS and FF to within the",
    "# figure left.",
]
for clock, (pin, shift, left) in sorted(picked.items()):
    header.append(f"#   {clock}: {pin}, setup (-max) {shift['max']:+.3f} ps, hold (-min) {shift['min']:+.3f} ps,"
                  f" {left:.3f} ps left")

body = []
for number, line in enumerate(written["SS"][0], 1):
    reference = REFERENCE.search(line)
    if reference:
        fields = line.split()
        sides = [side for side in ("max", "min") if "-" + side in fields]
        if len(sides) != 1:
            fail(f"{args.slow}.sdc:{number}: a port delay for both sides, which needs one value for each")
        pin, shift, _ = picked[CLOCK.search(line).group(1)]
        try:
            budget = float(fields[1])
        except ValueError:
            fail(f"{args.slow}.sdc:{number}: cannot read the delay of {line!r}")
        value = budget - shift[sides[0]] if fields[0] == "set_input_delay" else budget + shift[sides[0]]
        line = line[:reference.start()] + f"-reference_pin [get_pins {{{pin}}}]" + line[reference.end():]
        line = f"{fields[0]} {value:.6f} " + line.split(" ", 2)[2]
    if line.startswith("set_driving_cell"):
        line = LIBRARY.sub("", line)
    body.append(line)

text = "\n".join(header + body) + "\n"
for word in ("source", "at_mean_arrival", "mean_clock_arrival", "sdc.tcl"):
    if re.search(rf"\b{re.escape(word)}\b", "\n".join(body)):
        fail(f"the constraints still name {word}")
with open(args.out, "w") as target:
    target.write(text)
print(f"handoff_sdc: {args.out}")
print("\n".join(line for line in header if line.startswith("#   ")))
