#!/usr/bin/env python3
# ============================================================================
# mask_compare.py
# Layer-by-layer XOR of two layouts
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

NAME = "mask_compare"
THREADS = 4
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


def fail(message):
    print(f"{NAME}: cannot run: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def layer_names(layer_map_file, extra_layers):
    """Name of every layer/datatype, from the kit's technology file."""
    if not Path(layer_map_file).is_file():
        fail(f"missing file {layer_map_file}")
    text = Path(layer_map_file).read_text(errors="replace")
    entries = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        fail(f"{layer_map_file} holds no layer map")
    names = {(int(layer), int(datatype)): name for name, layer, datatype in entries}

    # The map numbers only the stack from V0 up. The front-end layers take
    # their names from the layer properties file that the same technology
    # file names, and the map wins where both name a layer.
    match = re.search(r"<layer-properties_file>\s*([^<\s]+)\s*</layer-properties_file>", text)
    if not match:
        fail(f"{layer_map_file} names no layer properties file")
    properties = Path(layer_map_file).parent / match.group(1)
    if not properties.is_file():
        fail(f"missing file {properties}")
    for layer, datatype, label in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>",
                                             properties.read_text(errors="replace")):
        words = label.split()
        purpose = PURPOSES.get(words[-1].lower()) if len(words) > 1 else None
        base = "_".join(words if purpose is None else words[:-1]).upper()
        names.setdefault((int(layer), int(datatype)), base + (purpose or ""))

    for item in extra_layers:
        match = re.fullmatch(r"([A-Za-z0-9_.]+)=(\d+)/(\d+)", item)
        if not match:
            fail(f"cannot parse --extra-layer '{item}'")
        key = (int(match.group(2)), int(match.group(3)))
        if key in names:
            fail(f"--extra-layer {item}: {key[0]}/{key[1]} is already {names[key]}")
        names[key] = match.group(1)
    return names


def read_top(db, path, top_name):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two layouts")
    parser.add_argument("--base", required=True)
    parser.add_argument("--fixed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--may-change", required=True, help="comma-separated layer names")
    parser.add_argument("--extra-layer", action="append", default=[], metavar="NAME=LAYER/DATATYPE")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"no KLayout Python module ({error})")
    names = layer_names(args.layer_map, args.extra_layer)
    may_change = {name for name in args.may_change.split(",") if name}
    unknown = sorted(may_change - set(names.values()))
    if unknown:
        fail(f"--may-change names layers that the map does not: {', '.join(unknown)}")

    start = time.monotonic()
    base, base_top = read_top(db, args.base, args.top)
    fixed, fixed_top = read_top(db, args.fixed, args.top)
    if base.dbu != fixed.dbu:
        fail(f"database units differ: {base.dbu} and {fixed.dbu}")

    # Layers of either file
    keys = set()
    for layout in (base, fixed):
        keys |= {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    unnamed = sorted(key for key in keys if key not in names)
    if unnamed:
        fail("layers not in the layer map: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))

    # XOR per layer on the flattened tops
    store = db.DeepShapeStore()
    store.threads = THREADS
    differ = []
    forbidden = []
    for key in sorted(keys):
        info = db.LayerInfo(*key)
        base_shapes = db.Region(base_top.begin_shapes_rec(base.layer(info)), store)
        fixed_shapes = db.Region(fixed_top.begin_shapes_rec(fixed.layer(info)), store)
        area = (base_shapes ^ fixed_shapes).area()
        name = names[key]
        allowed = name in may_change
        print(f"{NAME}: {name:<14} {key[0]:>3}/{key[1]:<3} xor {area * base.dbu ** 2:14.8f} um2  "
              f"{'may change' if allowed else 'must not change'}", flush=True)
        if area:
            differ.append(name)
            if not allowed:
                forbidden.append(name)

    # Summary
    print(f"{NAME}: {len(keys)} layers compared in {time.monotonic() - start:.0f} s")
    print(f"{NAME}: layers that differ: {', '.join(differ) if differ else 'none'}")
    if forbidden:
        print(f"{NAME}: FAIL layers outside the allowed set differ: {', '.join(forbidden)}")
        return 1
    print(f"{NAME}: PASS no layer outside the allowed set differs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
