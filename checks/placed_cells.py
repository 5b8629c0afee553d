#!/usr/bin/env python3
# ============================================================================
# placed_cells.py
# Placed standard cells against the planned count
# ============================================================================

import argparse
import re

from layout_data import CheckError, finish, open_text, read_def, read_lef, run
from spare_cells import named, read_fix_list, read_module, read_plan, spares_in_use

NAME = "placed_cells"
TOLERANCE = 0.15


def planned_size(path):
    """Planned count from the sum row of the generated table."""
    with open_text(path) as table:
        rows = [line for line in table if line.startswith("Planned size ")]
    if len(rows) != 1:
        raise CheckError(f"{path} holds {len(rows)} 'Planned size' rows, not one")
    figure = rows[0].split()[-1].replace(",", "")
    if not re.fullmatch(r"\d+", figure) or int(figure) == 0:
        raise CheckError(f"unread planned size '{rows[0].strip()}' in {path}")
    return int(figure)


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells against the plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--planned", required=True, help="generated planned-size table")
    parser.add_argument("--max-functional", type=int, default=None, help="most functional cells allowed")
    parser.add_argument("--spare-plan", help="spare module plan")
    parser.add_argument("--spare-module", help="cells of one spare module")
    parser.add_argument("--fix-list", help="spare pins that a metal fix connects, with their nets")
    args = parser.parse_args()

    planned = planned_size(args.planned)
    if (args.spare_plan is None) != (args.spare_module is None):
        raise CheckError("--spare-plan and --spare-module go together")
    if args.fix_list is not None and args.spare_plan is None:
        raise CheckError("--fix-list needs --spare-plan and --spare-module")
    spare_plan = None if args.spare_plan is None else read_plan(args.spare_plan)
    spare_module = None if args.spare_module is None else read_module(args.spare_module)
    fixed = None if args.fix_list is None else {row.instance for row in read_fix_list(args.fix_list)}

    library = read_lef(args.lef)
    sections = ("COMPONENTS",) if spare_plan is None else ("COMPONENTS", "NETS")
    design = read_def(args.def_file, sections=sections)

    # Spare cells carry no function until an ECO uses them, so they are
    # counted apart and left out of the planned window.
    cells = 0
    spares = 0
    physical = 0
    macros = 0
    unplaced = []
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.is_block:
            macros += 1
        elif macro.is_physical:
            physical += 1
        elif component.status not in ("PLACED", "FIXED"):
            unplaced.append(component.name)
        elif component.name.startswith("spare_"):
            spares += 1
        else:
            cells += 1
    if cells == 0:
        raise CheckError(f"{args.def_file} has no placed standard cell")

    ratio = cells / planned
    low, high = planned * (1 - TOLERANCE), planned * (1 + TOLERANCE)
    figures = [
        f"placed_cells {cells} (tap, fill and decap {physical}, macros {macros}, spare cells {spares})",
        f"ratio to the planned {planned} of {args.planned}: {ratio:.3f} (window {low:.0f} to {high:.0f})",
    ]
    failures = []
    if unplaced:
        failures.append(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")
    if not low <= cells <= high:
        failures.append(f"{cells} placed cells lie outside {low:.0f} to {high:.0f}")
    if args.max_functional is not None and cells > args.max_functional:
        failures.append(f"{cells} functional cells exceed the target of {args.max_functional}")
    if spare_plan is not None:
        spare_planned = len(spare_plan) * len(spare_module)
        figures.append(f"spare cells {spares} against {spare_planned} planned")
        if spares != spare_planned:
            failures.append(f"{spares} spare cells, not the {spare_planned} of the plan")
        if not design.nets:
            raise CheckError(f"{args.def_file} has no nets")
        used = spares_in_use(design, spare_plan, spare_module, library)
        figures.append(f"spare cells in use {len(used)}" + (f": {named(used)}" if used else ""))
        if fixed is not None:
            unlisted = sorted(used - fixed)
            idle = sorted(fixed - used)
            if unlisted:
                failures.append(f"{len(unlisted)} spare cells in use are not on the fix list, first {unlisted[0]}")
            if idle:
                failures.append(f"{len(idle)} spare cells of the fix list are not in use, first {idle[0]}")
    return finish(NAME, failures, figures)


if __name__ == "__main__":
    run(NAME, main)
