#!/usr/bin/env python3
# ============================================================================
# picture_fix.py
# Nets of a metal fix drawn on the picture of its area
# ============================================================================

import argparse
import re
import subprocess
from pathlib import Path

COLOURS = {"M1": "white", "M2": "cyan", "M3": "yellow", "M4": "magenta", "M5": "orange", "M6": "lime", "M7": "red"}


def net_wires(text, name):
    """Segments (layer, points) and via points of one net's routing."""
    match = re.search(rf"^\s*- {re.escape(name)} .*?;\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"picture_fix: net {name} is not in the DEF")
    routing = match.group(0).partition("+ ROUTED")[2]
    segments, vias = [], []
    for part in re.split(r"\bNEW\b", routing):
        words = part.split()
        if not words or "RECT" in words:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        if len(points) > 1:
            segments.append((words[0], points))
        elif points:
            vias.append(points[0])
    return segments, vias


def main():
    parser = argparse.ArgumentParser(description="Draw the changed nets of a fix on the picture of its area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="nets to draw, one a line")
    parser.add_argument("--png", required=True, help="picture of the area, drawn at --resolution")
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 of the picture in um")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(value) for value in args.area.split())
    size = subprocess.run(["identify", "-format", "%w %h", args.png], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    expected = (round((x1 - x0) / args.resolution), round((y1 - y0) / args.resolution))
    if abs(width - expected[0]) > 2 or abs(height - expected[1]) > 2:
        raise SystemExit(f"picture_fix: {args.png} is {width}x{height} pixels, not {expected[0]}x{expected[1]}")

    def pixel(point):
        return ((point[0] / units - x0) / args.resolution, (y1 - point[1] / units) / args.resolution)

    # The picture is dimmed so that the fix's wires stand out in the
    # colours of their layers.
    draws = []
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    for name in names:
        segments, vias = net_wires(text, name)
        for layer, points in segments:
            line = " ".join(f"{px:.0f},{py:.0f}" for px, py in map(pixel, points))
            draws += ["-stroke", COLOURS.get(layer, "white"), "-strokewidth", "8", "-draw", f"polyline {line}"]
        for px, py in map(pixel, vias):
            draws += ["-stroke", "white", "-strokewidth", "3", "-draw", f"rectangle {px - 6:.0f},{py - 6:.0f} {px + 6:.0f},{py + 6:.0f}"]
    subprocess.run(["convert", args.png, "-modulate", "45", "-fill", "none", *draws, args.out], check=True)
    print(f"picture_fix: {len(names)} nets drawn on {args.out}")


if __name__ == "__main__":
    main()
