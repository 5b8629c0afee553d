#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Spare-module places from floorplan, registers and routing use
# ============================================================================

import argparse
import math
import re
from pathlib import Path

BASE_PITCH = 30.0
DENSE_UNITS = ("u_walker", "u_leaf", "u_formatter", "u_scoreboard", "u_inbound")
DENSE_REGISTERS = 250
ROOM_WINDOW = 10.0
ROOM_MAX_USED = 0.70
SEARCH_UM = 6.0
HALO = 1.08


def read_floorplan(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = m.groups()
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    macros = []
    fixed = []
    for m in re.finditer(r"^\s*- (\S+) (\S+) .*?FIXED \( (\d+) (\d+) \)", text, re.M):
        entry = (m.group(1), m.group(2), int(m.group(3)) / units, int(m.group(4)) / units)
        (macros if entry[1].startswith("fakeram") else fixed).append(entry)
    if not rows or not macros or not fixed:
        raise SystemExit(f"{path}: no rows, macros or tap cells")
    return die, rows, macros, fixed


def read_macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_registers(path):
    text = Path(path).read_text()
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    registers = []
    for m in re.finditer(r"^\s*- (\S+) (SDFH\S*) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", body, re.M):
        unit = m.group(1).replace("\\", "").split(".")[0]
        registers.append((unit, int(m.group(3)) / units, int(m.group(4)) / units))
    if not registers:
        raise SystemExit(f"{path}: no SDFH register")
    return registers


def read_usage(path):
    grid = {}
    bin_size = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if words[0] == "x0":
            continue
        x0, y0, *shares = (float(w) for w in words)
        grid[(x0, y0)] = shares
        if bin_size is None and x0 > 0:
            bin_size = x0
    if not grid:
        raise SystemExit(f"{path}: empty usage grid")
    xs = sorted({k[0] for k in grid})
    bin_size = xs[1] - xs[0]
    return grid, bin_size


def window_used(grid, bin_size, x, y):
    """Largest M2 to M5 share used in the window centred on (x, y)."""
    half = ROOM_WINDOW / 2
    worst = 0.0
    count = 0
    for (x0, y0), shares in grid.items():
        if x0 + bin_size > x - half and x0 < x + half and y0 + bin_size > y - half and y0 < y + half:
            worst = max(worst, max(shares))
            count += 1
    if count == 0:
        raise SystemExit(f"no usage bin around ({x:.1f}, {y:.1f})")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Spare-module plan")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF with rows, taps and macros")
    parser.add_argument("--placed", required=True, help="routed DEF that gives the unit regions")
    parser.add_argument("--usage", required=True, help="track-use grid of that routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--module", required=True, help="cell table of one spare module")
    parser.add_argument("--layout", required=True, help="name of the layout that the inputs come from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="reStructuredText table for the specification")
    args = parser.parse_args()

    die, rows, macros, fixed = read_floorplan(args.floorplan)
    sizes = read_macro_sizes(args.lef)
    registers = read_registers(args.placed)
    grid, bin_size = read_usage(args.usage)

    # ---------------------------------------------------------------- keep-outs
    # Macros with their halo, and the list row with its channels and the
    # strip east of it, which routing already fills.
    boxes = []
    for name, master, x, y in macros:
        width, height = sizes[master]
        boxes.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))
    list_boxes = [b for (name, master, x, y), b in zip(macros, boxes) if "u_list_mem" in name]
    row_west = min(b[0] for b in list_boxes)
    row_top = max(b[3] for b in list_boxes)
    boxes.append((row_west, 0.0, die[2], row_top))
    for name, master, x, y in fixed:
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))

    def free(x0, y0, x1, y1):
        return all(not (x0 < b[2] and x1 > b[0] and y0 < b[3] and y1 > b[1]) for b in boxes)

    def on_row(x, y, width):
        for rx, ry, length in rows:
            if abs(ry - y) < 1e-6 and rx <= x and x + width <= rx + length:
                return True
        return False

    # ---------------------------------------------------------------- lattice
    row_ys = sorted({r[1] for r in rows})
    core_x0 = min(r[0] for r in rows)
    core_x1 = max(r[0] + r[2] for r in rows)
    core_y0, core_y1 = row_ys[0], row_ys[-1] + 0.27
    masters = [line.split()[1] for line in Path(args.module).read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    width = sum(sizes[master][0] for master in masters)

    def dense(cx, cy):
        half = BASE_PITCH / 2
        count = sum(1 for unit, x, y in registers
                    if unit in DENSE_UNITS and abs(x - cx) <= half and abs(y - cy) <= half)
        return count >= DENSE_REGISTERS, count

    candidates = []
    columns = int((core_x1 - core_x0) // BASE_PITCH) + 1
    lines = int((core_y1 - core_y0) // BASE_PITCH) + 1
    x_start = core_x0 + ((core_x1 - core_x0) - (columns - 1) * BASE_PITCH) / 2
    y_start = core_y0 + ((core_y1 - core_y0) - (lines - 1) * BASE_PITCH) / 2
    for i in range(columns):
        for j in range(lines):
            candidates.append((x_start + i * BASE_PITCH, y_start + j * BASE_PITCH, "base"))
    for i in range(columns - 1):
        for j in range(lines - 1):
            cx = x_start + (i + 0.5) * BASE_PITCH
            cy = y_start + (j + 0.5) * BASE_PITCH
            is_dense, _ = dense(cx, cy)
            if is_dense:
                candidates.append((cx, cy, "dense"))

    # ---------------------------------------------------------------- snap
    # Each centre is moved to the nearest row and site where the module fits
    # outside the keep-outs and the routing window leaves room.
    modules = []
    dropped = []
    for cx, cy, kind in candidates:
        best = None
        steps = int(SEARCH_UM / 0.27)
        for dy in sorted(range(-steps, steps + 1), key=abs):
            y = min(row_ys, key=lambda r: abs(r - (cy + dy * 0.27)))
            for dx in sorted(range(-int(SEARCH_UM / 0.432), int(SEARCH_UM / 0.432) + 1), key=abs):
                x = round((cx - width / 2 + dx * 0.432 - core_x0) / 0.054) * 0.054 + core_x0
                if not on_row(x, y, width) or not free(x, y, x + width, y + 0.27):
                    continue
                used = window_used(grid, bin_size, x + width / 2, y)
                if used > ROOM_MAX_USED:
                    continue
                distance = abs(x + width / 2 - cx) + abs(y - cy)
                if best is None or distance < best[0]:
                    best = (distance, x, y, used)
            if best is not None and best[0] <= abs(dy) * 0.27 + 0.5:
                break
        if best is None:
            dropped.append((cx, cy, kind))
            continue
        modules.append((best[1], best[2], kind, best[3]))

    # ---------------------------------------------------------------- regions
    def region(x, y):
        near = {}
        for unit, rx, ry in registers:
            if abs(rx - x) <= BASE_PITCH / 2 and abs(ry - y) <= BASE_PITCH / 2:
                near[unit] = near.get(unit, 0) + 1
        return max(near, key=near.get) if near else "none"

    modules.sort(key=lambda m: (round(m[1], 3), m[0]))
    with open(args.out, "w") as out:
        out.write("# ============================================================================\n")
        out.write("# spare_plan.tsv\n")
        out.write("# Spare-module places, generated by spare_plan.py\n")
        out.write("# ============================================================================\n")
        out.write(f"# Generated from {args.layout}: rows and taps of {Path(args.floorplan).name}, unit\n")
        out.write(f"# regions of {Path(args.placed).name} and its track use; do not edit.\n")
        out.write("# x and y give the module's lower-left corner in um, and region the unit with\n")
        out.write("# most registers within half a pitch.\n")
        out.write(f"# {'module':8s} {'x_um':>9s} {'y_um':>9s} region\n")
        for index, (x, y, kind, used) in enumerate(modules):
            out.write(f"  {index:02d}       {x:9.3f} {y:9.3f} {region(x + width / 2, y)}\n")

    with open(args.table, "w") as table:
        table.write(f".. Generated by flow/spare_plan.py from {args.layout}; do not edit.\n\n")
        table.write("====== ========== ========== ================ ===========\n")
        table.write("Module x (um)     y (um)     Region           Track use\n")
        table.write("====== ========== ========== ================ ===========\n")
        for index, (x, y, kind, used) in enumerate(modules):
            table.write(f"{index:02d}     {x:<10.3f} {y:<10.3f} {region(x + width / 2, y):16s} {used * 100:4.0f}%\n")
        table.write("====== ========== ========== ================ ===========\n")

    print(f"spare_plan: {len(modules)} modules ({sum(1 for m in modules if m[2] == 'dense')} dense), "
          f"{len(dropped)} centres dropped")
    for cx, cy, kind in dropped:
        print(f"spare_plan: no place near ({cx:.1f}, {cy:.1f}) ({kind})")


if __name__ == "__main__":
    main()
