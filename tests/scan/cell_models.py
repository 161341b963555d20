#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write simulation models of every kit cell that a netlist uses.")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
with open(args.netlist) as source:
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", source.read(), re.MULTILINE)))
if not used:
    sys.exit(f"cell_models: no kit cells in {args.netlist}")

# KIT MODELS
# The kit ships RVT models only. A cell of another threshold has the same function, so its
# model is the RVT text under the other name.
combinational = {}
for path in glob.glob(os.path.join(kit, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")):
    if "_SEQ_" in path:
        continue
    with open(path) as source:
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", source.read(), re.MULTILINE | re.DOTALL):
            combinational[match.group(1)] = match.group(0)
if not combinational:
    sys.exit("cell_models: no kit models found")

# REGISTERS
# The kit's register models are tables that Verilator can't run, so registers, latches and
# clock gates get models of their own here. Clock paths hold only gates and continuous
# assignments, so every register behind a clock gate or a tree buffer takes its edge before
# any nonblocking update, as registers on the root do.
sequential = {
    "DFFHQN": ("(output reg QN, input D, input CLK)",
               "  always @(posedge CLK) QN <= ~D;"),
    "SDFH": ("(output reg QN, input D, input SE, input SI, input CLK)",
             "  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "DLL": ("(output reg Q, input D, input CLK)",
            "  always @(CLK or D) if (!CLK) Q <= D;"),
    "DHL": ("(output reg Q, input D, input CLK)",
            "  always @(CLK or D) if (CLK) Q <= D;"),
    "ICG": ("(output GCLK, input ENA, input SE, input CLK)",
            "  reg open;\n  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n  assign GCLK = CLK & open;"),
}
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# OUTPUT
lines = ["`timescale 1ns/1ps", ""]
missing = []
for cell in used:
    base = re.match(r"(\w+)_ASAP7_75t_\w+$", cell).group(1)
    family = re.match(r"[A-Z]*", base).group(0)
    if family in sequential:
        ports, body = sequential[family]
        lines += [f"module {cell} {ports};", body, "endmodule", ""]
    elif physical.match(base):
        lines += [f"module {cell} ();", "endmodule", ""]
    elif base in combinational:
        text = combinational[base]
        lines += [re.sub(r"^module \w+_ASAP7_75t_R\b", f"module {cell}", text), ""]
    else:
        missing.append(cell)
if missing:
    sys.exit(f"cell_models: no model for {' '.join(missing)}")
with open(args.output, "w") as target:
    target.write("\n".join(lines))
print(f"cell_models: {len(used)} cells")
