#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy Liberty files with the 'when' condition taken off the clock arcs of the ICG cells.")
parser.add_argument("files", nargs="+", help="Liberty files, plain or gzipped")
parser.add_argument("--out", required=True, help="folder for the copies")
args = parser.parse_args()

# OpenSTA passes no clock through an ICG cell whose SE is held at 1 under the kit's condition
# on its CLK to GCLK arc, which leaves every gated register untimed in shift mode. Only the
# arc of the open gate loses its condition.
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"')


def opens_gate(condition):
    """True where the condition holds with the enable high, so that the arc passes the clock."""
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    try:
        return bool(eval(expression, {"__builtins__": {}}, {"ENA": True, "SE": False}))
    except (NameError, SyntaxError):
        sys.exit(f"icg_liberty: cannot read the condition {condition!r}")

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for name in args.files:
    path = pathlib.Path(name)
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as source:
            lines = source.readlines()
    except OSError as error:
        sys.exit(f"icg_liberty: cannot read {path}: {error}")

    groups = []
    kept = []
    removed = 0
    for line in lines:
        match = GROUP.match(line)
        in_arc = (len(groups) == 3 and groups[0][0] == "cell" and groups[0][1].strip('"').startswith("ICG")
                  and groups[1] == ("pin", "GCLK") and groups[2][0] == "timing")
        when = WHEN.match(line)
        if in_arc and when and opens_gate(when.group(1)):
            removed += 1
            continue
        kept.append(line)
        for _ in range(line.count("{")):
            groups.append((match.group(1), match.group(2)) if match else ("", ""))
            match = None
        for _ in range(line.count("}")):
            if groups:
                groups.pop()
        if groups and groups[0][0] == "library":
            groups = groups[1:]

    if not removed:
        sys.exit(f"icg_liberty: {path} has no ICG clock arc with a condition")
    target = out / (path.stem if path.suffix == ".gz" else path.name)
    target.write_text("".join(kept))
    print(f"icg_liberty: {target}: {removed} conditions taken off")
