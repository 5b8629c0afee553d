#!/usr/bin/env python3
# ============================================================================
# pins_macros.py
# Port edges and macro placement on the final DEF
# ============================================================================

import argparse
from fnmatch import fnmatch

from layout_data import CheckError, finish, pin_boxes, read_def, read_lef, run

NAME = "pins_macros"

# First match wins, so the clock of the north edge is listed ahead of clk_ring.
EDGES = [
    ("clk_core", "north"),
    ("tbl_*", "north"),
    ("lst_*", "east"),
    ("cmd_*", "west"),
    ("sts_*", "west"),
    ("ring_*", "south"),
    ("scan_*", "south"),
    ("clk_ring", "south"),
    ("rst_*", "south"),
]
ORIENTATIONS = ("N", "FN")


def edge_of(name):
    for pattern, edge in EDGES:
        if fnmatch(name, pattern):
            return edge
    return None


def touched_edges(box, die):
    x0, y0, x1, y1 = box
    edges = []
    if y1 >= die[3]:
        edges.append("north")
    if y0 <= die[1]:
        edges.append("south")
    if x1 >= die[2]:
        edges.append("east")
    if x0 <= die[0]:
        edges.append("west")
    return edges


def main():
    parser = argparse.ArgumentParser(description="Port edges and macro placement")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    library = read_lef(args.lef)
    design = read_def(args.def_file, sections=("COMPONENTS", "PINS"))
    grid = round(library.manufacturing_grid * design.dbu)
    if grid <= 0:
        raise CheckError("the technology LEF gives no manufacturing grid")
    failures = []

    # ---------------------------------------------------------------- ports
    ports = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        ports += 1
        wanted = edge_of(pin.name)
        if wanted is None:
            failures.append(f"port {pin.name} has no edge in the plan")
            continue
        boxes = pin_boxes(pin)
        if not boxes:
            failures.append(f"port {pin.name} is not placed")
            continue
        for layer, *box in boxes:
            edges = touched_edges(box, design.die)
            if edges != [wanted]:
                where = " and ".join(edges) if edges else "no"
                failures.append(f"port {pin.name} touches {where} edge, not {wanted} only")
    if ports == 0:
        raise CheckError(f"{args.def_file} has no signal port")

    # ---------------------------------------------------------------- macros
    core = design.core_box()
    macros = 0
    for component in design.components.values():
        macro = library.macro(component.master)
        if not macro.is_block:
            continue
        macros += 1
        if component.status not in ("PLACED", "FIXED"):
            failures.append(f"macro {component.name} is not placed")
            continue
        if component.orient not in ORIENTATIONS:
            failures.append(f"macro {component.name} is in orientation {component.orient}, not N or FN")
        width = round(macro.width * design.dbu)
        height = round(macro.height * design.dbu)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component.x, component.y, component.x + width, component.y + height)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"macro {component.name} at {[design.um(v) for v in box]} leaves the core "
                            f"{[design.um(v) for v in core]}")
        if component.x % grid or component.y % grid:
            failures.append(f"macro {component.name} origin ({component.x}, {component.y}) is off "
                            f"the {library.manufacturing_grid} um grid")
    if macros == 0:
        raise CheckError(f"{args.def_file} holds no macro")

    figures = [f"{ports} ports checked against their edges, {macros} macros checked"]
    return finish(NAME, failures, figures)


if __name__ == "__main__":
    run(NAME, main)
