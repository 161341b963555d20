import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from units import UNITS  # noqa: E402

# PATH CLASSES
# Checked in order, and the first class whose every condition holds takes the path. Name
# patterns are instance names with * for any run of characters and ? for one; every pattern
# must match some instance of the design. The conditions are:
#   start, end            the start or end instance matches one of the patterns
#   start_kind, end_kind  register, latch, macro, gate (clock gate) or port
#   end_pin               the endpoint's pin name is one of these
#   port                  the path starts or ends at a port
#   crossing              the path runs between two different clocks (a max-delay path)
LANE = "u_engine.gen_lane[*].u_lane."
MULTIPLIER_FIRST = tuple(LANE + f"{a}_{b}_{part}[*" for a in ("re", "im") for b in ("re", "im")
                         for part in ("low", "middle", "high"))
CLASSES = [
    ("scan shift", {"end_pin": ("SI",)}),
    ("ports", {"port": True}),
    ("crossings", {"crossing": True}),
    ("SRAM read", {"start_kind": ("macro",)}),
    ("SRAM inputs", {"end_kind": ("macro",)}),
    ("clock-gate enable", {"end_kind": ("gate",)}),
    ("FIR control to accumulator", {"start": ("u_engine.u_fir_control.*",), "end": (LANE + "sum_*",)}),
    ("operand to multiplier", {"start": ("u_engine.u_twiddle.operand[*", "u_engine.u_network.operand[*",
                                         "u_engine.u_crossbar.*"),
                               "end": MULTIPLIER_FIRST}),
    ("multiplier internal", {"start": (LANE + "*",), "end": (LANE + "*",)}),
    ("crossbar to network", {"start": ("u_engine.u_crossbar.*",), "end": ("u_engine.u_network.*",)}),
    ("network internal", {"start": ("u_engine.u_network.*",), "end": ("u_engine.u_network.*",)}),
    ("other", {}),
]
# Scan-in pins are timed with scan_en held low only because the kit's checks on them are
# unconditional, so they stay out of the unit table.
FUNCTIONAL = [name for name, _ in CLASSES if name != "scan shift"]
LIMITS = (0, 20, 50)
GATES_LISTED = 12
OUTSIDE = "outside the unit table"

parser = argparse.ArgumentParser()
parser.add_argument("work", help="folder of the tables that timing_report.tcl wrote")
parser.add_argument("--out", required=True, help="report file")
parser.add_argument("--paths", type=int, default=10, help="worst paths listed for each class")
parser.add_argument("--slack", type=float, default=50.0, help="ps: a hold buffer under this setup slack is counted")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


def finish(report):
    report.append("")
    if failures:
        report.append("FAILED")
        report.extend(f"  {message}" for message in failures)
    else:
        report.append("All sections were read.")
    try:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(report) + "\n")
    except OSError as error:
        failures.append(f"cannot write {arguments.out}: {error}")
    for message in failures:
        print(f"timing-report: FAIL {message}")
    sys.exit(1 if failures else 0)


def read_table(name, columns):
    path = Path(arguments.work) / name
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
        return []
    if not rows or rows[0] != columns:
        fail(f"{path} does not begin with the columns {' '.join(columns)}")
        return []
    table = []
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            fail(f"{path} line {line} has {len(row)} fields, not {len(columns)}")
            continue
        table.append(dict(zip(columns, row)))
    return table


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
        return float("nan")


def pattern(text):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text) + "$")


def split_pin(name):
    if "/" not in name:
        return name, ""
    instance, pin = name.rsplit("/", 1)
    return instance, pin


# TABLES
run = {}
periods = {}
try:
    with open(Path(arguments.work) / "run.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "period" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
            elif len(fields) == 2:
                run[fields[0]] = fields[1]
            else:
                fail(f"run.tsv: unread line '{line.rstrip()}'")
except (OSError, ValueError) as error:
    fail(f"cannot read the run record: {error}")
missing = [key for key in ("input", "sdc", "corner", "parasitics", "worst_slack", "endpoints", "hold_buffers",
                           "hold_pattern") if key not in run]
if run and missing:
    fail(f"run.tsv has no {', '.join(missing)}")

PATH_COLUMNS = ["endpoint", "startpoint", "slack", "arrival", "required", "start_clock", "end_clock"]
endpoints = read_table("endpoints.tsv", PATH_COLUMNS)
macro_paths = read_table("macro_paths.tsv", PATH_COLUMNS)
clock_pins = read_table("clock_pins.tsv", ["instance", "master", "kind", "pin", "late", "early", "levels",
                                           "gates", "root"])
hold_buffers = read_table("hold_buffers.tsv", ["instance", "master", "slack", "startpoint", "endpoint",
                                               "path_slack"])
if not endpoints:
    fail("no endpoint was read")
if run.get("endpoints") and endpoints and run["endpoints"] != str(len(endpoints)):
    fail(f"run.tsv counts {run['endpoints']} paths, endpoints.tsv holds {len(endpoints)}")
if any(row["kind"] == "macro" for row in clock_pins) and not macro_paths:
    fail("the design has SRAM macros, but no path from them was read")
if failures:
    finish([f"Setup timing report of {run.get('input', arguments.work)}: the tables could not be read."])

clocks = {}
for row in clock_pins:
    row["late"] = number(row["late"], row["instance"]) if row["late"] else None
    row["early"] = number(row["early"], row["instance"]) if row["early"] else None
    row["levels"] = int(number(row["levels"], row["instance"]) or 0)
    row["gates"] = [gate for gate in row["gates"].split(",") if gate]
    clocks[row["instance"]] = row

for row in endpoints + macro_paths:
    row["slack"] = number(row["slack"], row["endpoint"])
    row["arrival"] = number(row["arrival"], row["endpoint"])
    row["start_instance"], _ = split_pin(row["startpoint"])
    row["end_instance"], row["end_pin"] = split_pin(row["endpoint"])


def kind(name, instance):
    if "/" not in name:
        return "port"
    return clocks[instance]["kind"] if instance in clocks else "logic"


# PATTERNS
# Every pattern of the units and classes must name some instance.
names = {row[side] for row in endpoints for side in ("start_instance", "end_instance")} | set(clocks)
unit_patterns = [(unit, tuple(prefix + "*" for prefix in prefixes)) for unit, prefixes, _ in UNITS]
compiled = {}
for text in [text for _, texts in unit_patterns for text in texts] + \
        [text for _, rule in CLASSES for key in ("start", "end") for text in rule.get(key, ())]:
    if text not in compiled:
        compiled[text] = pattern(text)

# A build of two or four lanes has no lanes above its count, so those lanes alone may match nothing.
lane_units = [(unit, texts) for unit, texts in unit_patterns if unit.startswith("lane ")]
lanes = sum(1 for _, texts in lane_units if any(compiled[text].match(name) for text in texts for name in names))
spare_lanes = {text for unit, texts in lane_units if int(unit.split()[1]) >= max(lanes, 2) for text in texts}
for text, compiled_text in compiled.items():
    if text not in spare_lanes and not any(compiled_text.match(name) for name in names):
        fail(f"the name pattern {text} matches no instance of the design")


def matches(name, texts):
    return any(compiled[text].match(name) for text in texts)


unit_cache = {}


def unit_of(name, instance):
    if "/" not in name:
        return "ports"
    if instance not in unit_cache:
        unit_cache[instance] = next((unit for unit, texts in unit_patterns if matches(instance, texts)), OUTSIDE)
    return unit_cache[instance]


def classify(row):
    start_kind = kind(row["startpoint"], row["start_instance"])
    end_kind = kind(row["endpoint"], row["end_instance"])
    for name, rule in CLASSES:
        if "end_pin" in rule and row["end_pin"] not in rule["end_pin"]:
            continue
        if rule.get("port") and "port" not in (start_kind, end_kind):
            continue
        if rule.get("crossing") and not (row["start_clock"] and row["end_clock"]
                                         and row["start_clock"] != row["end_clock"]):
            continue
        if "start_kind" in rule and start_kind not in rule["start_kind"]:
            continue
        if "end_kind" in rule and end_kind not in rule["end_kind"]:
            continue
        if "start" in rule and not matches(row["start_instance"], rule["start"]):
            continue
        if "end" in rule and not matches(row["end_instance"], rule["end"]):
            continue
        return name
    fail(f"no class takes {row['startpoint']} to {row['endpoint']}")
    return "other"


for row in endpoints + macro_paths:
    row["class"] = classify(row)
    row["unit"] = unit_of(row["endpoint"], row["end_instance"])
    row["start_unit"] = unit_of(row["startpoint"], row["start_instance"])

# An endpoint is summarised by its worst path over all path groups.
worst_of = {}
for row in endpoints:
    if row["endpoint"] not in worst_of or row["slack"] < worst_of[row["endpoint"]]["slack"]:
        worst_of[row["endpoint"]] = row
summarised = list(worst_of.values())


def summary(rows):
    slacks = [row["slack"] for row in rows]
    if not slacks:
        return [0, None] + [0] * len(LIMITS)
    return [len(slacks), min(slacks)] + [sum(slack < limit for slack in slacks) for limit in LIMITS]


def limit_text(limit):
    return f"{limit:+d}" if limit else "0"


def summary_lines(title, groups, order):
    width = max(len(title), *(len(name) for name in order))
    head = f"{title:<{width}}  {'endpoints':>9}  {'worst ps':>9}" + "".join(f"  {'< ' + limit_text(limit):>6}" for limit in LIMITS)
    lines = [head, "-" * len(head)]
    for name in order:
        count, worst, *below = summary(groups.get(name, []))
        worst_text = f"{worst:9.1f}" if worst is not None else f"{'-':>9}"
        lines.append(f"{name:<{width}}  {count:>9}  {worst_text}" + "".join(f"  {value:>6}" for value in below))
    return lines


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


report = []


def section(title):
    report.extend(["", title.upper(), ""])


# HEADER
report.append("Setup timing by path class and unit")
report.append("")
report.append(f"input       {run.get('input', '?')}")
report.append(f"parasitics  {run.get('parasitics', '?')}")
report.append(f"constraints {run.get('sdc', '?')}, " +
              ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(periods.items())))
report.append(f"analysis    setup at the {run.get('corner', '?')} corner (SS), functional mode with test_mode "
              "and scan_en held low, clocks propagated")
functional = [row for row in summarised if row["class"] in FUNCTIONAL]
scan = [row for row in summarised if row["class"] not in FUNCTIONAL]
design_worst = number(run.get("worst_slack", "nan"), "worst slack")
report.append(f"worst slack {design_worst:.1f} ps, total negative slack "
              f"{number(run.get('total_negative_slack', 'nan'), 'total negative slack'):.1f} ps, "
              f"{len(functional)} functional endpoints and {len(scan)} scan-in pins")

# UNITS
section("Endpoints by unit")
report.append("Each endpoint counts once, at the slack of its worst path, in the unit of its register, "
              "macro or port. Scan-in pins are left out.")
report.append("")
by_unit = defaultdict(list)
for row in functional:
    by_unit[row["unit"]].append(row)
unit_order = [unit for unit, _, _ in UNITS] + ["ports", OUTSIDE]
report.extend(summary_lines("unit", by_unit, unit_order))
outside = sorted({row["end_instance"] for row in functional if row["unit"] == OUTSIDE})
if outside:
    report.append(f"{OUTSIDE}: {len(outside)} instances, such as {', '.join(outside[:4])}")

# CLASSES
section("Endpoints by path class")
report.append("The class of an endpoint is the class of its worst path.")
report.append("")
by_class = defaultdict(list)
for row in summarised:
    by_class[row["class"]].append(row)
class_order = FUNCTIONAL + [name for name, _ in CLASSES if name not in FUNCTIONAL]
report.extend(summary_lines("class", by_class, class_order))

pairs = defaultdict(list)
for row in by_class.get("other", []):
    pairs[f"{row['start_unit']} -> {row['unit']}"].append(row)
if pairs:
    report.append("")
    report.append("The class other by start and end unit, worst first:")
    report.append("")
    ranked = sorted(pairs, key=lambda pair: min(row["slack"] for row in pairs[pair]))
    report.extend(summary_lines("start unit -> end unit", pairs, ranked[:12]))

# WORST PATHS
section(f"Worst {arguments.paths} paths of each class")
report.append("Clock arrival is the late arrival of the rising edge at the register's clock pin (derates "
              "included, no CRPR). Levels count the buffers, inverters and clock gates from the clock port. "
              "Skew is launch minus capture arrival, so a positive skew takes time from the path. "
              "Crossings are max-delay paths that ignore the clock arrival.")


def clock_text(name, instance):
    if "/" not in name:
        return "port", None
    record = clocks.get(instance)
    if record is None:
        return "no clock pin", None
    gates = ", ".join(record["gates"]) if record["gates"] else "no clock gate"
    return f"{fmt(record['late'])} ps, {record['levels']} levels, {gates}", record["late"]


paths_of = defaultdict(list)
for row in endpoints + macro_paths:
    paths_of[row["class"]].append(row)
for name in class_order:
    rows = sorted(paths_of.get(name, []), key=lambda row: row["slack"])
    report.append("")
    report.append(f"{name}: paths to {len({row['endpoint'] for row in rows})} endpoints")
    shown = set()
    for row in rows:
        if len(shown) == arguments.paths:
            break
        if row["endpoint"] in shown:
            continue
        shown.add(row["endpoint"])
        launch, launch_time = clock_text(row["startpoint"], row["start_instance"])
        capture, capture_time = clock_text(row["endpoint"], row["end_instance"])
        skew = launch_time - capture_time if launch_time is not None and capture_time is not None else None
        report.append(f"  {row['slack']:7.1f} ps  arrival {row['arrival']:6.1f}  {row['startpoint']} -> {row['endpoint']}"
                      + (f"  ({row['start_clock']} to {row['end_clock']})" if row["start_clock"] != row["end_clock"] else ""))
        report.append(f"             launch {launch}")
        report.append(f"             capture {capture}; skew " + (f"{skew:.1f} ps" if skew is not None else "not defined"))

# CLOCK TREE
section("Clock tree")
tree = {}
for clock in sorted(periods):
    registers = [row for row in clock_pins if row["kind"] == "register" and row["root"] == clock]
    late = [row["late"] for row in registers if row["late"] is not None]
    early = [row["early"] for row in registers if row["early"] is not None]
    if not late or len(late) != len(registers):
        fail(f"the clock arrival at the registers of {clock} could not be read")
        continue
    if max(late) <= 0:
        fail(f"{clock} reaches its registers with no delay, so its tree is not built")
    levels = [row["levels"] for row in registers]
    tree[clock] = (min(late), statistics.mean(late), max(late))
    report.append(f"{clock}: {len(registers)} registers, {min(levels)} to {max(levels)} levels")
    report.append(f"  insertion delay, late   min {min(late):6.1f}  mean {statistics.mean(late):6.1f}  "
                  f"max {max(late):6.1f} ps, skew {max(late) - min(late):.1f} ps")
    report.append(f"  insertion delay, early  min {min(early):6.1f}  mean {statistics.mean(early):6.1f}  "
                  f"max {max(early):6.1f} ps")
    first = min(registers, key=lambda row: row["late"])
    last = max(registers, key=lambda row: row["late"])
    report.append(f"  earliest {first['instance']} ({first['levels']} levels), "
                  f"latest {last['instance']} ({last['levels']} levels)")
    if clock != "core_clk":
        continue

    report.append("")
    report.append("  core_clk registers by unit (late arrival):")
    units = defaultdict(list)
    for row in registers:
        units[unit_of(row["instance"] + "/CLK", row["instance"])].append(row["late"])
    for unit in unit_order:
        if unit in units:
            times = units[unit]
            report.append(f"    {unit:<26} {len(times):>6}  min {min(times):6.1f}  mean {statistics.mean(times):6.1f}  "
                          f"max {max(times):6.1f}  spread {max(times) - min(times):5.1f} ps")
    by_gate = defaultdict(list)
    for row in registers:
        by_gate[row["gates"][0] if row["gates"] else "no clock gate"].append(row["late"])
    report.append("")
    report.append("  core_clk registers by the first clock gate on their way (late arrival):")
    gates = sorted(by_gate, key=lambda gate: (-len(by_gate[gate]), gate))
    width = max(len(gate) for gate in gates[:GATES_LISTED])
    for gate in gates[:GATES_LISTED]:
        times = by_gate[gate]
        record = clocks.get(gate)
        gate_time = f", gate at {fmt(record['late'])} ps" if record else ""
        report.append(f"    {gate:<{width}} {len(times):>6}  min {min(times):6.1f}  mean {statistics.mean(times):6.1f}  "
                      f"max {max(times):6.1f} ps{gate_time}")
    rest = [time for gate in gates[GATES_LISTED:] for time in by_gate[gate]]
    if rest:
        report.append(f"    {len(gates) - GATES_LISTED} more gates, {len(rest)} registers: min {min(rest):6.1f}  "
                      f"mean {statistics.mean(rest):6.1f}  max {max(rest):6.1f} ps")
    macros = [row for row in clock_pins if row["kind"] == "macro" and row["root"] == clock]
    if macros:
        report.append("")
        report.append(f"  SRAM clock pins: {len(macros)}, late arrival {min(row['late'] for row in macros):.1f} to "
                      f"{max(row['late'] for row in macros):.1f} ps, {min(row['levels'] for row in macros)} to "
                      f"{max(row['levels'] for row in macros)} levels")
if "core_clk" not in tree:
    fail("no register of core_clk was read")

# HOLD BUFFERS
section("Hold buffers on setup-critical paths")
for row in hold_buffers:
    row["slack"] = number(row["slack"], row["instance"]) if row["slack"] else None
critical = sorted((row for row in hold_buffers if row["slack"] is not None and row["slack"] < arguments.slack),
                  key=lambda row: row["slack"])
masters = defaultdict(int)
for row in hold_buffers:
    masters[re.sub(r"_ASAP7.*", "", row["master"])] += 1
if not hold_buffers:
    fail(f"no instance matches the hold buffers' name pattern {run.get('hold_pattern', '?')}")
report.append(f"{len(hold_buffers)} hold buffers (instances named {run.get('hold_pattern', '?')}): "
              + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
report.append(f"{len(critical)} lie on a path with setup slack under {arguments.slack:+g} ps, "
              f"{sum(row['slack'] < 0 for row in critical)} on a failing path")
traced = sorted((row for row in hold_buffers if row["startpoint"]), key=lambda row: row["slack"])
if hold_buffers and not traced:
    fail("no path through the hold buffers was traced")
if traced:
    report.append("")
    report.append(f"The worst {len(traced)} hold buffers, with the worst path through each:")
    for row in traced:
        path = {"startpoint": row["startpoint"], "endpoint": row["endpoint"], "start_clock": "", "end_clock": ""}
        path["start_instance"], _ = split_pin(row["startpoint"])
        path["end_instance"], path["end_pin"] = split_pin(row["endpoint"])
        report.append(f"  {row['slack']:7.1f} ps  {row['instance']} ({row['master']})  "
                      f"{row['startpoint']} -> {row['endpoint']}  [{classify(path)}]")

# SUMMARY
print(f"timing-report: {run.get('input', '?')}, {run.get('parasitics', '?')}")
print(f"  worst slack {design_worst:.1f} ps; by class (endpoints, worst ps, < 0, < +20, < +50):")
for name in class_order:
    count, worst, *below = summary(by_class.get(name, []))
    if count:
        print(f"    {name:<27} {count:>6} {fmt(worst):>8} " + " ".join(f"{value:>5}" for value in below))
print("  by unit:")
for unit in unit_order:
    count, worst, *below = summary(by_unit.get(unit, []))
    if count:
        print(f"    {unit:<27} {count:>6} {fmt(worst):>8} " + " ".join(f"{value:>5}" for value in below))
for clock, (low, mean, high) in tree.items():
    print(f"  {clock} insertion {low:.1f} / {mean:.1f} / {high:.1f} ps (min / mean / max), skew {high - low:.1f} ps")
print(f"  hold buffers {len(hold_buffers)}, under {arguments.slack:+g} ps {len(critical)}, failing "
      f"{sum(row['slack'] < 0 for row in critical)}")
print(f"  report {arguments.out}")
finish(report)
