#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import shutil
import statistics
import sys

parser = argparse.ArgumentParser(description="Gather sign-off's timing and power reports of the layout for the hand-off.")
parser.add_argument("--signoff", required=True, help="the whole sign-off run of the layout")
parser.add_argument("--power", required=True, help="folder of the sustained and idle power runs")
parser.add_argument("--layout", required=True, help="the routed DEF, as the runs name it")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

TIMING_REPORTS = ("setup", "hold", "max_slew", "max_capacitance")
WINDOWS = ("sustained", "idle")


def fail(message):
    sys.exit(f"handoff_reports: {message}")


def load(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def items(report, check):
    try:
        return {item["name"]: (item["status"], item["text"]) for item in report["checks"][check]["items"]}
    except (KeyError, TypeError):
        fail(f"the run has no items of the check {check}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"the run has no figure {name}")
    return float(value)


# RUNS OF THIS LAYOUT
# Each run records the digest of the layout it read, so the reports are handed off only with
# the layout they describe.
layout = digest(args.layout)
signoff_dir = pathlib.Path(args.signoff)
signoff = load(signoff_dir / "report.json")
runs = {"sign-off": signoff}
for window in WINDOWS:
    runs[f"power, {window}"] = load(pathlib.Path(args.power) / window / "report.json")
for name, report in runs.items():
    if report.get("inputs", {}).get(args.layout) != layout:
        fail(f"the {name} run did not read this {args.layout}")
if signoff.get("verdict") != "PASS" or signoff.get("not_run"):
    fail(f"the sign-off run is {signoff.get('verdict')}, with {signoff.get('not_run') or 'no'} checks left out")
for window in WINDOWS:
    status = runs[f"power, {window}"].get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        fail(f"the {window} power run's check is {status}")

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
(out / "timing").mkdir(parents=True)
sources = []

# TIMING
# Sign-off's own reports of each mode and corner: the five worst paths of each group for setup
# and hold, and the worst slew and capacitance against their limits.
for mode in args.modes:
    for corner in args.corners:
        for name in TIMING_REPORTS:
            source = signoff_dir / "timing" / mode / corner / f"{name}.rpt"
            if not source.is_file() or source.stat().st_size == 0:
                fail(f"missing or empty {source}")
            target = out / "timing" / f"{mode}_{corner}_{name}.rpt"
            shutil.copyfile(source, target)
            sources.append((target, source))

# CLOCKS
# Insertion delay at each register clock pin, midway between early and late, from the tables
# of sign-off's timing sessions; skew is the spread of those arrivals.
lines = ["Clock insertion delay and skew at the register clock pins (ps)", "",
         f"{'mode':6s} {'corner':6s} {'clock':9s} {'pins':>6s} {'least':>8s} {'mean':>8s} {'most':>8s} {'skew':>8s}"]
for mode in args.modes:
    for corner in args.corners:
        table = signoff_dir / "timing" / mode / corner / "sta.tsv"
        try:
            rows = [line.split("\t") for line in table.read_text().splitlines()]
        except OSError as error:
            fail(f"cannot read {table}: {error}")
        if not rows or rows[-1] != ["end"]:
            fail(f"{table} stops before its end line")
        arrivals = {}
        for fields in rows:
            if fields[0] != "sink":
                continue
            try:
                arrivals.setdefault(fields[1], []).append(float(fields[3]) * 1000.0)
            except (IndexError, ValueError):
                fail(f"{table}: cannot read {chr(9).join(fields)!r}")
        if not arrivals:
            fail(f"{table} lists no register clock pin")
        for clock, values in sorted(arrivals.items()):
            lines.append(f"{mode:6s} {corner:6s} {clock:9s} {len(values):6d} {min(values):8.1f}"
                         f" {statistics.fmean(values):8.1f} {max(values):8.1f} {max(values) - min(values):8.1f}")
        sources.append((out / "clocks.txt", table))
lines += ["", "Sign-off's clock checks (port registers against the mean, clock pin slew at TT):"]
for name, (status, text) in sorted(items(signoff, "clocks").items()):
    lines.append(f"  {name}: {status}, {text}")
(out / "clocks.txt").write_text("\n".join(lines) + "\n")

# SLACK, SLEW AND CAPACITANCE
lines = ["Sign-off of the routed layout", "",
         f"verdict {signoff['verdict']}, layout {args.layout} sha256 {layout}", "", "Slack:"]
for name, (status, text) in items(signoff, "slack").items():
    if name.split("/")[-1] in args.corners:
        lines.append(f"  {name}: {status}, {text}")
lines += ["", "Slew and capacitance:"]
for name, (status, text) in items(signoff, "electrical").items():
    if name.split("/")[-1] in args.corners:
        lines.append(f"  {name}: {status}, {text}")
(out / "summary.txt").write_text("\n".join(lines) + "\n")
sources.append((out / "summary.txt", signoff_dir / "report.json"))

# POWER
# Standard cells and SRAMs apart. The SRAM figure holds what their Liberty gives and the power
# that sign-off's configuration states for them; the standard cells' split comes from the
# run's power of each instance, which must add up to the figure.
lines = ["Power of the routed layout at TT over two windows of the workload (mW)", "",
         f"{'window':10s} {'from ns':>9s} {'to ns':>9s} {'total':>8s} {'SRAMs':>8s} {'cells':>8s}"
         f" {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'clock':>8s}"]
notes = []
for window in WINDOWS:
    report = runs[f"power, {window}"]
    total = figure(report, "power_mw")
    srams = figure(report, "macro_power_mw")
    cells = total - srams
    table = pathlib.Path(args.power) / window / "power" / "instances.tsv"
    split = [0.0, 0.0, 0.0]
    try:
        rows = table.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table} has no heading of the expected columns")
    masters = set()
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            values = [float(value) for value in fields[2:5]]
        except ValueError:
            fail(f"{table}:{number}: cannot read {row!r}")
        if len(fields) != 6:
            fail(f"{table}:{number}: cannot read {row!r}")
        if fields[1].startswith("fakeram"):
            masters.add(fields[1])
            continue
        split = [sum(pair) for pair in zip(split, [value * 1000.0 for value in values])]
    if not masters:
        fail(f"{table} lists no SRAM")
    if abs(sum(split) - cells) > 0.005 * cells:
        fail(f"{table} adds up to {sum(split):.3f} mW of standard cells, and the run's figure is {cells:.3f}")
    start, end = "", ""
    for note in report["checks"]["power"].get("notes", []):
        notes.append(f"  {window}: {note}")
        if note.startswith("activity is counted from"):
            words = note.split()
            start, end = words[4], words[6]
    if not start:
        fail(f"the {window} power run does not say its window")
    lines.append(f"{window:10s} {start:>9s} {end:>9s} {total:8.3f} {srams:8.3f} {cells:8.3f} {split[0]:9.3f}"
                 f" {split[1]:9.3f} {split[2]:8.3f} {figure(report, 'clock_power_mw'):8.3f}")
    sources.append((out / "power.txt", table))
lines += ["", "The clock column is the clock network's part of the total, as sign-off's power run groups it.",
          "", "Notes of the runs:"] + notes
(out / "power.txt").write_text("\n".join(lines) + "\n")

# INDEX
index = ["Source of each report", ""]
for target, source in sources:
    index.append(f"{target.relative_to(out)}  <-  {source}")
(out / "index.txt").write_text("\n".join(index) + "\n")
print(f"handoff_reports: {len(sources)} sources into {out}")
