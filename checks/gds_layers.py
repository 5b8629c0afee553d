#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# No GDS shape on the removed metal layers
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

NAME = "gds_layers"
REMOVED = ("M8", "M9", "V7", "V8")


def fail(message):
    print(f"{NAME}: cannot run: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def removed_layer_numbers(layer_map_file):
    """GDS layer numbers of the removed layers, by the kit's own layer map."""
    text = Path(layer_map_file).read_text(errors="replace")
    entries = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        fail(f"{layer_map_file} holds no layer map")
    numbers = {}
    for name, layer, datatype in entries:
        base = name.split(".")[0]
        if base in REMOVED:
            numbers.setdefault(base, set()).add(int(layer))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        fail(f"{layer_map_file} does not name {', '.join(missing)}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Shapes on removed layers")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the original kit's KLayout technology file")
    parser.add_argument("--top", default=None)
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"no KLayout Python module ({error})")
    if not Path(args.gds).is_file():
        fail(f"missing file {args.gds}")
    numbers = removed_layer_numbers(args.layer_map)
    wanted = {number: name for name, values in numbers.items() for number in values}

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    # Every cell under the top counts, the kit's cells and macros included.
    used = set(top.called_cells()) | {top.cell_index()}
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer not in wanted:
            continue
        for cell_index in used:
            shapes = layout.cell(cell_index).shapes(layer_index).size()
            if shapes:
                key = (wanted[info.layer], info.layer, info.datatype, layout.cell(cell_index).name)
                counts[key] = counts.get(key, 0) + shapes

    map_text = ", ".join(f"{name} {'/'.join(str(n) for n in sorted(numbers[name]))}" for name in REMOVED)
    print(f"{NAME}: top cell {top.name}, {len(used)} cells, {layout.layers()} layers in the file")
    print(f"{NAME}: removed layers by the kit's map: {map_text}")
    total = sum(counts.values())
    print(f"{NAME}: shapes on removed layers {total}")
    for (name, layer, datatype, cell), count in sorted(counts.items())[:20]:
        print(f"{NAME}: FAIL {count} shapes on {name} ({layer}/{datatype}) in cell {cell}")
    print(f"{NAME}: {'FAIL' if total else 'PASS'}")
    return 1 if total else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
