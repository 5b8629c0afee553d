#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Cell models of every Vt for netlist simulation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from layout_data import CheckError, read_lef

BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="LVT and SLVT cell models from the kit's RVT ones")
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells with no logic")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit ships Verilog for RVT only, and repeats its primitives in each
    # file. Each primitive is kept once and each module is written for every
    # Vt, because the three libraries share their functions.
    primitives = {}
    modules = {}
    for path in args.kit_models:
        text = Path(path).read_text(errors="replace")
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, match.group(0))
    if not modules:
        raise CheckError("no RVT cell module found in the kit models")

    library = read_lef(args.lef)
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for suffix in ("_R", "_L", "_SL"):
        for name, body in modules.items():
            lines.append(body.replace("_ASAP7_75t_R", "_ASAP7_75t" + suffix))
    written = {name.replace("_ASAP7_75t_R", "_ASAP7_75t" + s) for name in modules for s in ("_R", "_L", "_SL")}

    # Tap, fill and decap cells have no signal pin and get empty modules.
    stubs = 0
    for name, macro in library.macros.items():
        if name in written or macro.is_block:
            continue
        signal = [p for p, info in macro.pins.items() if info["use"] not in ("POWER", "GROUND")]
        if not signal:
            lines.append(f"module {name};\nendmodule")
            stubs += 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(primitives)} primitives, {len(modules)} cells in three Vts, {stubs} empty cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        sys.exit(f"cell_models: {error}")
