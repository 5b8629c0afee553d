#!/usr/bin/env python3
# ============================================================================
# placed_cells.py
# Placed standard cells against the planned count
# ============================================================================

import argparse
import re

from layout_data import CheckError, finish, open_text, read_def, read_lef, run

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
    args = parser.parse_args()

    planned = planned_size(args.planned)

    library = read_lef(args.lef)
    design = read_def(args.def_file, sections=("COMPONENTS",))

    cells = 0
    physical = 0
    macros = 0
    unplaced = []
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.is_block:
            macros += 1
        elif macro.is_physical:
            physical += 1
        elif component.status in ("PLACED", "FIXED"):
            cells += 1
        else:
            unplaced.append(component.name)
    if cells == 0:
        raise CheckError(f"{args.def_file} has no placed standard cell")

    ratio = cells / planned
    low, high = planned * (1 - TOLERANCE), planned * (1 + TOLERANCE)
    figures = [
        f"placed_cells {cells} (tap, fill and decap {physical}, macros {macros})",
        f"ratio to the planned {planned} of {args.planned}: {ratio:.3f} (window {low:.0f} to {high:.0f})",
    ]
    failures = []
    if unplaced:
        failures.append(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")
    if not low <= cells <= high:
        failures.append(f"{cells} placed cells lie outside {low:.0f} to {high:.0f}")
    return finish(NAME, failures, figures)


if __name__ == "__main__":
    run(NAME, main)
