#!/usr/bin/env python3
# ============================================================================
# vt_mix.py
# Share of SLVT cells among placed standard cells
# ============================================================================

import argparse
import re

from layout_data import CheckError, finish, read_def, read_lef, run

NAME = "vt_mix"
SLVT_LIMIT_PCT = 25.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    library = read_lef(args.lef)
    design = read_def(args.def_file, sections=("COMPONENTS",))
    if not design.components:
        raise CheckError(f"{args.def_file} has no components")

    # Tap, fill and decap cells carry no logic and are left out, which can
    # only raise the SLVT share.
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    skipped = 0
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.is_block:
            continue
        if macro.is_physical:
            skipped += 1
            continue
        match = VT_SUFFIX.search(component.master)
        if match is None:
            raise CheckError(f"cell {component.name} has master {component.master} of no known Vt")
        counts[VT_NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        raise CheckError("no standard cell counted")
    shares = {vt: 100.0 * count / total for vt, count in counts.items()}
    figures = [f"{vt:<5} {counts[vt]:>8} {shares[vt]:6.2f}%" for vt in ("LVT", "RVT", "SLVT")]
    figures.append(f"standard cells {total} (tap, fill and decap left out: {skipped})")
    figures.append(f"slvt_pct {shares['SLVT']:.2f} (limit {SLVT_LIMIT_PCT:.0f})")
    failures = []
    if shares["SLVT"] > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {shares['SLVT']:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
    return finish(NAME, failures, figures)


if __name__ == "__main__":
    run(NAME, main)
