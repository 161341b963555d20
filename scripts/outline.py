#!/usr/bin/env python3
"""Core and die of a level from its synthesized netlist, as the floorplan would size them.

The standard-cell area counts every flop outside a synchronizer as its scan twin, since the
floorplan swaps them before it measures. Core and die land on the site and row grid, with the
die-to-core margins of the flow settings. A level that cannot be synthesized yet is sized from
an estimate of its standard-cell area and its SRAM count instead.
"""
import argparse
import fnmatch
import math
import os
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def settings_of(paths):
    """Scalars and lists of the flow settings; a later file wins, as when the flow sources it."""
    values = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, value in re.findall(r"^set (\w+) ([^\s{]+|\{[^}]*\})", text, re.M):
            values[name] = value.strip("{}").split()
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)), "CLASS BLOCK" in body)
    return sizes


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="synthesized netlist, such as build/lanes2/synth/dspc.v")
    parser.add_argument("--cell-area", type=float,
                        help="um2 of standard cells with scan flops, an estimate in place of the netlist")
    parser.add_argument("--macros", type=int, help="SRAMs with --cell-area")
    parser.add_argument("--macro", default="fakeram_256x64", help="the SRAM that --macros counts")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="flow settings, the level's own last")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")])
    parser.add_argument("--utilization", type=float, help="in place of the settings' utilization")
    parser.add_argument("--aspect-ratio", type=float, help="core width over height, in place of the settings'")
    args = parser.parse_args()

    settings = settings_of(args.settings)
    try:
        utilization = args.utilization or float(settings["utilization"][0])
        aspect = args.aspect_ratio or float(settings["aspect_ratio"][0])
        site = float(settings["site_width"][0])
        row = float(settings["row_height"][0])
        margin_x = float(settings["core_margin_x"][0])
        margin_y = float(settings["core_margin_y"][0])
        twins = dict(zip(settings["scan_twins"][0::2], settings["scan_twins"][1::2]))
        synchronizers = settings["sync_patterns"]
    except KeyError as missing:
        sys.exit(f"outline: {missing} is not set in {' '.join(args.settings)}")
    sizes = lef_sizes(args.lef)
    if (args.netlist is None) == (args.cell_area is None):
        sys.exit("outline: give a netlist or --cell-area, not both")
    if args.cell_area is not None:
        if args.macros is None or args.macro not in sizes:
            sys.exit(f"outline: --cell-area needs --macros and a LEF size for {args.macro}")
        width, height, _ = sizes[args.macro]
        cell_area, macro_area = args.cell_area, args.macros * width * height
        source = "estimated"
    else:
        cell_area, macro_area, scan_flops = netlist_areas(args.netlist, sizes, twins, synchronizers)
        source = f"with {scan_flops} scan flops"

    core_area = (cell_area + macro_area) / utilization
    core_width = math.ceil(math.sqrt(core_area * aspect) / site) * site
    core_height = math.ceil(core_area / core_width / row) * row
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    used = 100.0 * (cell_area + macro_area) / (core_width * core_height)

    print(f"cells {cell_area:.1f} um2 {source}, macros {macro_area:.1f} um2")
    print(f"core {core_width:.3f} x {core_height:.3f} um ({core_width / core_height:.3f} : 1, {used:.2f}% at {100 * utilization:.0f}%)")
    print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2)")
    print(f"set outline {{{core_width:.3f} {core_height:.3f}}}")


def netlist_areas(netlist, sizes, twins, synchronizers):
    cell_area = macro_area = 0.0
    scan_flops = 0
    unknown = set()
    with open(netlist) as handle:
        for line in handle:
            found = CELL.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            flop = re.match(r"^(DFFHQNx\d)_ASAP7_75t_(\w+)$", master)
            if flop and not any(fnmatch.fnmatchcase(name, pattern) for pattern in synchronizers):
                master = f"{twins[flop.group(1)]}_ASAP7_75t_{flop.group(2)}"
                scan_flops += 1
            if master not in sizes:
                unknown.add(master)
                continue
            width, height, block = sizes[master]
            if block:
                macro_area += width * height
            else:
                cell_area += width * height
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(sorted(unknown))}")
    if cell_area == 0.0:
        sys.exit(f"outline: no cells in {netlist}")
    return cell_area, macro_area, scan_flops


if __name__ == "__main__":
    main()
