#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Hold idle standard-cell power to a share of sustained power.")
parser.add_argument("sustained", help="report.json of the power run over the sustained window")
parser.add_argument("idle", help="report.json of the power run over the idle window")
parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
parser.add_argument("--target-share", type=float, help="release target: largest idle share in percent")
parser.add_argument("--target-idle", type=float, help="release target: largest idle standard-cell power in mW")
parser.add_argument("--target-sustained", type=float,
                    help="release target: largest sustained standard-cell power in mW")
args = parser.parse_args()


def figures(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"check_power_ratio: cannot read {path}: {error}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        sys.exit(f"check_power_ratio: the power check of {path} is {status or 'missing'}")
    values = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            sys.exit(f"check_power_ratio: {path} has no figure {name}")
        values[name] = float(value)
    return values


# STANDARD-CELL POWER
sustained = figures(args.sustained)
idle = figures(args.idle)
cells_sustained = sustained["power_mw"] - sustained["macro_power_mw"]
cells_idle = idle["power_mw"] - idle["macro_power_mw"]
if sustained["workload_ns"] == idle["workload_ns"]:
    sys.exit("check_power_ratio: both runs measured a window of the same length, so the window was not set")
if cells_sustained <= 0:
    sys.exit(f"check_power_ratio: sustained standard-cell power is {cells_sustained:.3f} mW")

share = 100.0 * cells_idle / cells_sustained
print(f"{'window':10s} {'ns':>9s} {'total mW':>9s} {'macro mW':>9s} {'cells mW':>9s}")
for name, values, cells in (("sustained", sustained, cells_sustained), ("idle", idle, cells_idle)):
    print(f"{name:10s} {values['workload_ns']:9.1f} {values['power_mw']:9.3f} {values['macro_power_mw']:9.3f} {cells:9.3f}")

# BARS
# The specification's idle share, then the release's own targets where they are given.
bars = [("idle share, specification", share, args.limit, "%")]
if args.target_share is not None:
    bars.append(("idle share, release target", share, args.target_share, "%"))
if args.target_idle is not None:
    bars.append(("idle standard cells, release target", cells_idle, args.target_idle, "mW"))
if args.target_sustained is not None:
    bars.append(("sustained standard cells, release target", cells_sustained, args.target_sustained, "mW"))
passed = True
for name, value, bar, unit in bars:
    met = value <= bar
    passed = passed and met
    print(f"{name:42s} {value:8.3f} {unit:2s} at most {bar:g} {unit}  {'met' if met else 'MISSED'}")
print("check_power_ratio: " + ("PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
