#!/usr/bin/env python3
# ============================================================================
# picture_spares.py
# Spare modules marked on the routed layout picture
# ============================================================================

import argparse
import re
import subprocess
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Mark the spare modules on a picture of the whole die")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True, help="picture of the die, drawn at --resolution")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="regular expression of further cells to mark, such as a patch's")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    modules = {}
    for match in re.finditer(r"^\s*- spare_(\d\d)_\S+ \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body, re.M):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        box = modules.setdefault(match.group(1), [x, y, x, y])
        box[0], box[1], box[2], box[3] = min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)
    if not modules:
        raise SystemExit(f"{args.def_file}: no spare module")

    # A module is one row high and about 7.4 um wide, so each is drawn as a
    # ring a few um round it, to be seen when the picture is scaled down.
    size = subprocess.run(["identify", "-format", "%w %h", args.png], capture_output=True, text=True, check=True)
    width, height = (int(v) for v in size.stdout.split())
    expected = (round((die[2] - die[0]) / args.resolution), round((die[3] - die[1]) / args.resolution))
    if abs(width - expected[0]) > 2 or abs(height - expected[1]) > 2:
        raise SystemExit(f"{args.png} is {width}x{height} pixels, not the die's {expected[0]}x{expected[1]}")
    draws = []
    for x0, y0, x1, y1 in modules.values():
        left = (x0 - die[0] - 3.0) / args.resolution
        right = (x1 + 1.5 - die[0] + 3.0) / args.resolution
        top = (die[3] - y1 - 0.27 - 3.0) / args.resolution
        bottom = (die[3] - y0 + 3.0) / args.resolution
        draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    # Cells of a patch are single sites, so each gets a filled square of 4 um.
    dots = []
    if args.cells:
        pattern = re.compile(args.cells)
        for match in re.finditer(r"^\s*- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body, re.M):
            if pattern.search(match.group(1).replace("\\", "")):
                x = (int(match.group(2)) / units - die[0]) / args.resolution
                y = (die[3] - int(match.group(3)) / units) / args.resolution
                half = 2.0 / args.resolution
                dots += ["-draw", f"rectangle {x - half:.0f},{y - half:.0f} {x + half:.0f},{y + half:.0f}"]
        if not dots:
            raise SystemExit(f"{args.def_file}: no cell matches {args.cells}")
    subprocess.run(["convert", args.png, "-fill", "none", "-stroke", "yellow", "-strokewidth", "12", *draws,
                    "-fill", "magenta", "-stroke", "none", *dots, args.out], check=True)
    print(f"picture_spares: {len(modules)} modules and {len(dots) // 2} further cells marked on {args.out}")


if __name__ == "__main__":
    main()
