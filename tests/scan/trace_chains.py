#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_reader import LayoutError, read_lefs, read_verilog  # noqa: E402

parser = argparse.ArgumentParser(description="Trace each scan chain of a netlist from scan_in to scan_out.")
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--plusargs", help="file for the testbench's plusargs")
args = parser.parse_args()

try:
    masters = read_lefs()
    layout = read_verilog(args.netlist)
except LayoutError as error:
    sys.exit(f"trace_chains: {error}")


def family(instance):
    return re.match(r"[A-Z]*", layout.instances[instance]).group(0)


def output_net(instance):
    master = masters.get(layout.instances[instance])
    if master is None:
        sys.exit(f"trace_chains: no LEF cell {layout.instances[instance]}")
    outputs = [layout.pins[instance].get(pin) for pin in master.outputs()]
    outputs = [net for net in outputs if net]
    return outputs[0] if len(outputs) == 1 else None


# A chain step is a scan flop's SI, a lockup latch's D or the scan output, reached over
# buffers and inverters alone. Other loads of a flop's output are functional logic.
def next_steps(net, inverted, seen):
    steps = []
    for instance, pin in layout.nets.get(net, []):
        if instance is None:
            if pin.startswith("scan_out["):
                steps.append(("port", pin, inverted))
            continue
        kind = family(instance)
        if kind == "SDFH" and pin == "SI":
            steps.append(("flop", instance, inverted))
        elif kind in ("DLL", "DHL") and pin == "D":
            steps.append(("latch", instance, inverted))
        elif kind in ("BUF", "HB", "INV", "CKINVDC") and pin == "A" and instance not in seen:
            seen.add(instance)
            flip = inverted ^ (kind in ("INV", "CKINVDC"))
            steps.extend(next_steps(output_net(instance), flip, seen))
    return steps


lengths = []
plusargs = []
failed = False
for chain in range(args.chains):
    port = f"scan_in[{chain}]"
    if port not in layout.nets:
        sys.exit(f"trace_chains: no port {port}")
    net, inverted = port, False
    flops, latches, visited = 0, [], set()
    while True:
        steps = next_steps(net, inverted, set())
        if len(steps) != 1:
            print(f"chain {chain}: {len(steps)} next steps after {flops} flops, from net {net}")
            failed = True
            break
        kind, name, inverted = steps[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                print(f"chain {chain}: ends at {name}")
                failed = True
            break
        if name in visited:
            print(f"chain {chain}: loops at {name}")
            failed = True
            break
        visited.add(name)
        if kind == "flop":
            flops += 1
            inverted = not inverted
        else:
            latches.append(name)
        net = output_net(name)
    lengths.append(flops)
    print(f"chain {chain}: {flops} flops, {'inverting' if inverted else 'not inverting'}"
          + (f", lockup latches {' '.join(latches)}" if latches else ""))
    plusargs += [f"+length{chain}={flops}", f"+invert{chain}={int(inverted)}"]

if failed:
    sys.exit("trace_chains: FAIL")
print(f"scan flops {sum(lengths)}, chains {min(lengths)} to {max(lengths)} long")
if args.plusargs:
    with open(args.plusargs, "w") as target:
        target.write("\n".join(plusargs) + "\n")
