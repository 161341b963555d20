#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(
    description="Compare the port slack of the hand-off SDC in OpenSTA with sign-off's on the same layout.")
parser.add_argument("--signoff", required=True, help="sign-off's run folder, with report.json and timing/")
parser.add_argument("--runs", required=True, help="folder of the OpenSTA tables, MODE_CORNER.tsv")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
args = parser.parse_args()

CLASSES = (("setup", "max", "in"), ("setup", "max", "out"), ("hold", "min", "in"), ("hold", "min", "out"))
REPORT_ITEM = re.compile(r"^(-?[0-9.]+(?:e-?\d+)?) ns \(")
problems = []


def read_table(path, scale):
    """Each listed path as (side, endpoint, start, ends at a port, slack in ps), and the input ports."""
    if not path.is_file():
        problems.append(f"missing {path}")
        return None, None
    paths, inputs, ended = [], set(), False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if ended:
            problems.append(f"{path}:{number}: a line after the end")
        elif fields == ["end"]:
            ended = True
        elif fields[0] == "slack":
            try:
                side, role, port, value, end, start = fields[1:]
                paths.append((side, end, start, port == "1", float(value) * scale))
            except ValueError:
                problems.append(f"{path}:{number}: cannot read {line!r}")
        elif fields[0] == "port":
            if len(fields) < 3:
                problems.append(f"{path}:{number}: cannot read {line!r}")
            elif fields[2] == "input":
                inputs.add(fields[1])
    if not ended:
        problems.append(f"{path} stops before its end line")
    return paths, inputs


def members(paths, inputs, side, kind):
    """The least slack at each endpoint over the paths of a kind: from an input, or to an output.
    An endpoint is listed once for each path group that reaches it."""
    found = {}
    for where, end, start, port, value in paths:
        if where == side and ((kind == "in" and start in inputs) or (kind == "out" and port)):
            found[end] = min(value, found.get(end, value))
    return found


def worst_at(paths, side):
    """The least slack at each endpoint over all its paths."""
    found = {}
    for where, end, _, _, value in paths:
        if where == side:
            found[end] = min(value, found.get(end, value))
    return found


try:
    report = json.loads((pathlib.Path(args.signoff) / "report.json").read_text())
    slack_items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"check_handoff_sdc: cannot read sign-off's report.json: {error}")

rows = []
for mode in args.modes:
    for corner in args.corners:
        # Sign-off's table of each session lists an endpoint's worst path in each path group, in ns.
        signoff, inputs = read_table(pathlib.Path(args.signoff) / "timing" / mode / corner / "sta.tsv", 1000.0)
        handoff, _ = read_table(pathlib.Path(args.runs) / f"{mode}_{corner}.tsv", 1.0)
        if signoff is None or handoff is None:
            continue
        if not inputs:
            problems.append(f"sign-off's {mode} {corner} table lists no input port")
            continue
        for check, side, kind in CLASSES:
            ends = members(signoff, inputs, side, kind)
            if not ends:
                problems.append(f"{mode} {corner} {check} {kind}: sign-off has no such path")
                continue
            ours = members(handoff, inputs, side, kind)
            if not ours:
                problems.append(f"{mode} {corner} {check} {kind}: OpenSTA has no such path")
                continue
            # Each endpoint of the kind is compared on its worst path of any start, since a start
            # within a ps of another may change places between the two timers.
            theirs_all, ours_all = worst_at(signoff, side), worst_at(handoff, side)
            missing = sorted(end for end in ends if end not in ours_all)
            if missing:
                problems.append(f"{mode} {corner} {check} {kind}: OpenSTA times no path to {missing[0]}"
                                f" and {len(missing) - 1} more")
                continue
            worst = min(ends, key=lambda end: (ends[end], end))
            worst_ours = min(ours.values())
            spread = max(abs(ours_all[end] - theirs_all[end]) for end in ends)
            rows.append((mode, corner, check, kind, ends[worst], worst_ours, spread, len(ends)))

            # The report's own figure for paths to outputs, to 5 digits
            if kind == "out":
                name = f"output_{check}/{mode}/{corner}"
                match = REPORT_ITEM.match(slack_items.get(name, ""))
                if not match:
                    problems.append(f"report.json: cannot read the item {name}")
                elif abs(float(match.group(1)) * 1000.0 - ends[worst]) > 0.01:
                    problems.append(f"report.json: {name} reads {match.group(1)} ns, its table {ends[worst]:.3f} ps")

print(f"{'mode':6s} {'corner':6s} {'check':5s} {'paths':12s} {'sign-off ps':>11s} {'OpenSTA ps':>11s}"
      f" {'diff ps':>8s} {'any end ps':>10s} {'ends':>5s}  status")
for mode, corner, check, kind, theirs, ours, spread, count in rows:
    paths = "from inputs" if kind == "in" else "to outputs"
    difference = ours - theirs
    status = "pass" if abs(difference) <= args.tolerance and spread <= args.tolerance else "FAIL"
    if status == "FAIL":
        problems.append(f"{mode} {corner} {check} {paths}: {difference:+.3f} ps at the worst end,"
                        f" {spread:.3f} ps at most at any end")
    print(f"{mode:6s} {corner:6s} {check:5s} {paths:12s} {theirs:11.3f} {ours:11.3f} {difference:+8.3f}"
          f" {spread:10.3f} {count:5d}  {status}")

expected = len(args.modes) * len(args.corners) * len(CLASSES)
if len(rows) != expected:
    problems.append(f"{len(rows)} comparisons of {expected}")
for problem in problems:
    print(f"check_handoff_sdc: {problem}")
print("check_handoff_sdc: " + ("FAIL" if problems else "PASS"))
sys.exit(1 if problems else 0)
