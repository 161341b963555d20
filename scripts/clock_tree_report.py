#!/usr/bin/env python3
"""Clock tree of a placed or routed DEF by clock: buffers by level and cell, gates, leaves and sinks."""
import argparse
import collections
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    masters, nets = {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section, net = None, None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                masters[fields[1]] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    text = text[2 + len(net):]
                if net is not None:
                    nets[net].extend(PIN.findall(text))
                    if text.endswith(";"):
                        net = None
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "noc_clk"])
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    if not masters or not nets:
        sys.exit(f"clock_tree_report: no components or nets in {args.def_file}")
    output_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                output_net[inst] = name

    for clock in args.clocks:
        if clock not in nets or ("PIN", clock) not in nets[clock]:
            sys.exit(f"clock_tree_report: no net on the port {clock}")
        levels = collections.defaultdict(collections.Counter)
        gates, sinks, leaves = 0, 0, []
        queue = collections.deque([(clock, 0)])
        seen = set()
        while queue:
            net, depth = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            registers = 0
            for inst, pin in nets[net]:
                if inst == "PIN":
                    continue
                master = masters.get(inst, "")
                cell = master.split("_ASAP7")[0]
                if re.match(r"(BUF|INV|CKINV)", master) and pin == "A" and inst in output_net:
                    levels[depth + 1][cell] += 1
                    queue.append((output_net[inst], depth + 1))
                elif master.startswith("ICG") and pin == "CLK" and inst in output_net:
                    gates += 1
                    queue.append((output_net[inst], depth))
                elif pin.upper() == "CLK":
                    registers += 1
            sinks += registers
            if registers and depth > 0:
                leaves.append(registers)
        buffers = sum(sum(count.values()) for count in levels.values())
        print(f"{clock}: {buffers} buffers, {gates} clock gates, {sinks} sinks, {len(leaves)} leaf nets,"
              f" {sinks / max(len(leaves), 1):.1f} sinks a leaf net, {max(leaves, default=0)} at most")
        for depth in sorted(levels):
            cells = ", ".join(f"{cell} {count}" for cell, count in sorted(levels[depth].items()))
            print(f"  level {depth}: {sum(levels[depth].values())} ({cells})")


if __name__ == "__main__":
    main()
