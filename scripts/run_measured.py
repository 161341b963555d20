#!/usr/bin/env python3
"""Run a command and write its wall time and the peak resident memory of its whole process
tree, sampled from /proc, to a small file."""
import argparse
import os
import subprocess
import sys
import time


def tree_rss(root):
    """Resident memory in bytes of root and every process below it."""
    children = {}
    rss = {}
    page = os.sysconf("SC_PAGE_SIZE")
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * page
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        rss[int(entry)] = resident
    total = 0
    waiting = [root]
    while waiting:
        pid = waiting.pop()
        total += rss.get(pid, 0)
        waiting.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="name on the line, such as the level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("run_measured: no command")

    start = time.monotonic()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss(process.pid))
        time.sleep(args.interval)
    minutes = (time.monotonic() - start) / 60

    line = f"{args.label}: {minutes:.1f} min, peak {peak / 2**30:.1f} GB, exit {process.returncode}"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(line + "\n")
    print(line)
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
