#!/usr/bin/env python3
"""Derive the block's outline from a synthesized netlist, as "Furling-LWC specification",
section "Outline", describes it.

usage: derive_outline.py NETLIST LEF... [--utilization 0.57] [--margin 1.08] [--row 0.27] [--site 0.054]

The cell area is the sum of the LEF sizes of every instance in the netlist, macros included,
as the floorplan check counts it. The core area is that area divided by the utilization.
The die is 2:1 and the core sits a margin inside it on every side, so the core is 2H + 2m
wide for a core height H. H is rounded to the nearest whole row and the width follows on
whole sites. The script prints the figures and the two settings that the flow takes, and
fails where a figure is outside the bounds that the specification gives.
"""
import argparse
import math
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                start = re.match(r"\s*MACRO\s+(\S+)", line)
                if start:
                    macro = start.group(1)
                    continue
                size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if size and macro:
                    sizes[macro] = (float(size.group(1)), float(size.group(2)))
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--utilization", type=float, default=0.57)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--row", type=float, default=0.27)
    parser.add_argument("--site", type=float, default=0.054)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\($")
    cells = macros = 0
    cell_area = macro_area = 0.0
    unknown = set()
    with open(args.netlist) as stream:
        for line in stream:
            match = instance.match(line)
            if not match:
                continue
            master = match.group(1)
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if height > 10 * args.row:
                macros += 1
                macro_area += width * height
            else:
                cells += 1
                cell_area += width * height
    # the netlist's module headers match the pattern too; any other unknown master is an error
    unknown -= {"module"}
    if unknown:
        sys.exit(f"derive_outline: no LEF size for {sorted(unknown)[:5]}")
    if cells == 0 or macros == 0:
        sys.exit("derive_outline: no cells or no macros in the netlist")

    area = cell_area + macro_area
    core_target = area / args.utilization
    m = args.margin
    # core H x (2H + 2m) with the die (2H + 4m) x (H + 2m) at 2:1
    height_exact = (-2 * m + math.sqrt(4 * m * m + 8 * core_target)) / 4
    rows = round(height_exact / args.row)
    height = rows * args.row
    sites = round((2 * height + 2 * m) / args.site)
    width = sites * args.site
    core_area = width * height
    utilization = area / core_area
    die_width = width + 2 * m
    die_height = height + 2 * m
    ratio = die_width / die_height

    print(f"outline: netlist {args.netlist}")
    print(f"outline: {cells} standard cells {cell_area:.1f} um2, {macros} macros {macro_area:.1f} um2, "
          f"together {area:.1f} um2")
    print(f"outline: core area at {100 * args.utilization:.0f}% {core_target:.1f} um2, "
          f"core height {height_exact:.3f} um exact")
    print(f"outline: core {width:.3f} x {height:.3f} um ({sites} sites, {rows} rows), {core_area:.1f} um2")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, ratio {ratio:.4f}, {die_width * die_height:.1f} um2")
    print(f"outline: starting utilization {100 * utilization:.2f}%")
    print(f"FLOW_DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"FLOW_CORE_AREA = {m:.3f} {m:.3f} {m + width:.3f} {m + height:.3f}")
    failed = False
    if abs(100 * utilization - 100 * args.utilization) > 0.5:
        print("FAIL starting utilization more than 0.5 points from the target")
        failed = True
    if abs(ratio - 2.0) > 0.005:
        print("FAIL die ratio off 2:1")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
