#!/usr/bin/env python3
# ============================================================================
# outline.py
# Block outline from the synthesized cell area
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# The margins are whole steps of the macro grid (0.432 um in x, 2.16 um in y),
# so the core origin lines up with the die. The x margin is 1.4 times the y
# margin, so the die keeps the core's 1.4:1 aspect.
CORE_MARGIN_X = 3.024
CORE_MARGIN_Y = 2.16


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def count_instances(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_outline(area, aspect):
    height = math.sqrt(area / aspect)
    rows = round(height / ROW_HEIGHT)
    sites = round(aspect * rows * ROW_HEIGHT / SITE_WIDTH)
    return sites * SITE_WIDTH, rows * ROW_HEIGHT


def main():
    parser = argparse.ArgumentParser(description="Outline from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core fixed at RTL freeze, in um; the netlist only gives its utilization")
    parser.add_argument("--mk", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist, sizes)
    if not counts:
        sys.exit(f"outline: no library cell found in {args.netlist}")

    cell_area = sum(sizes[m] * n for m, n in counts.items() if m not in blocks)
    macro_area = sum(sizes[m] * n for m, n in counts.items() if m in blocks)
    cells = sum(n for m, n in counts.items() if m not in blocks)
    macros = sum(n for m, n in counts.items() if m in blocks)

    if args.core:
        width, height = args.core
    else:
        width, height = snap_outline((cell_area + macro_area) / args.utilization, args.aspect)
    core = [CORE_MARGIN_X, CORE_MARGIN_Y, CORE_MARGIN_X + width, CORE_MARGIN_Y + height]
    die = [0.0, 0.0, width + 2 * CORE_MARGIN_X, height + 2 * CORE_MARGIN_Y]
    utilization = (cell_area + macro_area) / (width * height)

    with open(args.report, "w") as report:
        report.write(f"{'Master':<28} {'Count':>7} {'Area um2':>12}\n")
        for master in sorted(counts, key=lambda m: -sizes[m] * counts[m]):
            report.write(f"{master:<28} {counts[master]:>7} {sizes[master] * counts[master]:>12.2f}\n")
        report.write(f"{'standard cells':<28} {cells:>7} {cell_area:>12.2f}\n")
        report.write(f"{'macros':<28} {macros:>7} {macro_area:>12.2f}\n")

    outline = {
        "netlist": args.netlist,
        "cells": cells,
        "cell_area_um2": round(cell_area, 3),
        "macros": macros,
        "macro_area_um2": round(macro_area, 3),
        "target_utilization": None if args.core else args.utilization,
        "frozen_core": args.core is not None,
        "target_aspect": args.aspect,
        "core_margin_um": [CORE_MARGIN_X, CORE_MARGIN_Y],
        "core_area": [round(v, 3) for v in core],
        "die_area": [round(v, 3) for v in die],
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "aspect": round(width / height, 4),
        "die_aspect": round(die[2] / die[3], 4),
        "utilization": round(utilization, 4),
    }
    with open(args.json, "w") as out:
        json.dump(outline, out, indent=2)
    # The floorplan depends on this file, so it is rewritten only when its
    # text changes, and a new netlist of the same outline redoes nothing.
    text = ("export DIE_AREA  = " + " ".join(f"{v:.3f}" for v in die) + "\n"
            + "export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")
    if not os.path.exists(args.mk) or open(args.mk).read() != text:
        with open(args.mk, "w") as out:
            out.write(text)

    print(f"outline: cells {cells} ({cell_area:.1f} um2), macros {macros} ({macro_area:.1f} um2)")
    print(f"outline: core {width:.3f} x {height:.3f} um, aspect {width / height:.4f}, "
          f"utilization {100 * utilization:.2f}%")
    print("outline: die " + " ".join(f"{v:.3f}" for v in die)
          + ", core " + " ".join(f"{v:.3f}" for v in core))


if __name__ == "__main__":
    main()
