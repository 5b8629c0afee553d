#!/usr/bin/env python3
# ============================================================================
# outline.py
# Frozen core, aspect and starting utilization
# ============================================================================

import argparse
import re

from layout_data import CheckError, finish, open_text, read_def, read_lef, run

NAME = "outline"
ASPECT = 1.4
UTILIZATION_PCT = 52.0


def read_cell_report(path, library):
    """Standard-cell area and macro area as the synthesis report gives them."""
    cell_area = 0.0
    macro_area = 0.0
    chip_area = None
    rows = 0
    with open_text(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 3 and re.fullmatch(r"\d+", words[0]) and re.fullmatch(r"[\d.]+", words[1]):
                name = words[2]
                if name not in library.macros:
                    continue
                rows += 1
                if library.macros[name].is_block:
                    macro_area += float(words[1])
                else:
                    cell_area += float(words[1])
            match = re.search(r"Chip area for module .*:\s*([\d.]+)", line)
            if match:
                chip_area = float(match.group(1))
    if rows == 0 or chip_area is None:
        raise CheckError(f"{path} holds no cell table or no chip area")
    return cell_area, macro_area, chip_area


def main():
    parser = argparse.ArgumentParser(description="Outline aspect and starting utilization")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-report", required=True, help="synthesis cell usage report")
    parser.add_argument("--core", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="core fixed at RTL freeze, in um")
    args = parser.parse_args()

    library = read_lef(args.lef)
    design = read_def(args.def_file, sections=("COMPONENTS",))
    cell_area, macro_liberty_area, chip_area = read_cell_report(args.cell_report, library)
    failures = []

    # The report must account for the whole chip area, or a cell was missed.
    if abs(cell_area + macro_liberty_area - chip_area) > 1e-4 * chip_area + 0.01:
        raise CheckError(f"report rows sum to {cell_area + macro_liberty_area:.3f} um2, "
                         f"chip area is {chip_area:.3f} um2")

    # ---------------------------------------------------------------- sizes
    macro_area = 0.0
    macros = 0
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.is_block:
            macro_area += macro.width * macro.height
            macros += 1
    if macros == 0:
        raise CheckError(f"{args.def_file} holds no macro")

    core = [design.um(v) for v in design.core_box()]
    die = [design.um(v) for v in design.die]
    row_height = design.um(design.row_height())
    site_width = design.um(design.site_width())

    # ---------------------------------------------------------------- aspect
    # Width and height each snap to their own grid (site width, row height),
    # so the aspect can miss 1.4 by up to (site + 1.4 x row) / (2 x height).
    figures = []
    for label, box in (("core", core), ("die", die)):
        width, height = box[2] - box[0], box[3] - box[1]
        aspect = width / height
        tolerance = (site_width + ASPECT * row_height) / (2 * height)
        figures.append(f"{label} {width:.3f} x {height:.3f} um, aspect {aspect:.4f} "
                       f"(target {ASPECT} +/- {tolerance:.4f})")
        if abs(aspect - ASPECT) > tolerance:
            failures.append(f"{label} aspect {aspect:.4f} is off {ASPECT} by more than {tolerance:.4f}")

    # ---------------------------------------------------------------- frozen core
    # The core was fixed at RTL freeze at 52% starting utilization. A later
    # netlist keeps that core, so its own utilization may only be lower.
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    frozen_width, frozen_height = args.core
    figures.append(f"core {core_width:.3f} x {core_height:.3f} um against {frozen_width:.3f} x "
                   f"{frozen_height:.3f} um fixed at RTL freeze")
    if abs(core_width - frozen_width) > 0.0005 or abs(core_height - frozen_height) > 0.0005:
        failures.append(f"core {core_width:.3f} x {core_height:.3f} um is not the core fixed at RTL freeze "
                        f"({frozen_width:.3f} x {frozen_height:.3f} um)")

    # ---------------------------------------------------------------- utilization
    # The snap to sites and rows moves the core area by up to row / height +
    # site / (2 x width) of itself. Another 0.01 point covers the rounding of
    # the report.
    core_area = core_width * core_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    tolerance = UTILIZATION_PCT * (row_height / core_height + site_width / (2 * core_width)) + 0.01
    figures.append(f"cell area {cell_area:.3f} um2 (synthesis), macro area {macro_area:.3f} um2 "
                   f"({macros} macros, LEF), core area {core_area:.3f} um2")
    figures.append(f"starting utilization {utilization:.3f}% (at most {UTILIZATION_PCT} + {tolerance:.3f})")
    if utilization > UTILIZATION_PCT + tolerance:
        failures.append(f"starting utilization {utilization:.3f}% is over the {UTILIZATION_PCT}% of the freeze "
                        f"by more than {tolerance:.3f} points")
    return finish(NAME, failures, figures)


if __name__ == "__main__":
    run(NAME, main)
