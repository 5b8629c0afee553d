#!/usr/bin/env python3
# ============================================================================
# views.py
# Hand-off views against the block's layer and constraint rules
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

NAME = "views"
KEPT_METALS = [f"M{index}" for index in range(1, 8)]
REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
EDGES = (("tbl_", "north"), ("clk_core", "north"), ("lst_", "east"), ("cmd_", "west"), ("sts_", "west"))
SOUTH_DEFAULT = "south"
TOLERANCE = 0.0015


class CannotRun(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing file {path}")
    return Path(path).read_text(errors="replace")


# ------------------------------------------------------------------ GDS
def layer_map(path):
    entries = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", read_text(path))
    if not entries:
        raise CannotRun(f"{path} holds no layer map")
    return {(int(layer), int(datatype)): name for name, layer, datatype in entries}


def check_gds(args):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"no KLayout Python module ({error})")
    names = layer_map(args.layer_map)
    removed_numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] in REMOVED}
    if not Path(args.gds).is_file():
        raise CannotRun(f"missing file {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else None
    if top is None:
        raise CannotRun(f"{args.gds} has no cell {args.top}")

    # Shapes are counted once for each cell that holds them, not flattened.
    used = set(top.called_cells()) | {top.cell_index()}
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = sum(layout.cell(index).shapes(layer_index).size() for index in used)
        if total:
            counts[(info.layer, info.datatype)] = total

    failures = []
    present = set()
    print(f"{NAME}: gds {args.gds}, top cell {top.name}, {len(used)} cells")
    print(f"{NAME}: {'layer':<12} {'number':>8} {'shapes':>10}")
    for key in sorted(counts):
        name = names.get(key, "")
        base = name.split(".")[0]
        present.add(base)
        print(f"{NAME}: {name or '-':<12} {key[0]:>4}/{key[1]:<3} {counts[key]:>10}")
        if base in REMOVED or key[0] in removed_numbers:
            failures.append(f"{counts[key]} shapes on {name or 'removed layer'} ({key[0]}/{key[1]})")
    for metal in KEPT_METALS:
        if metal not in present:
            failures.append(f"no shape on {metal}")
    return failures


# ------------------------------------------------------------------ LEF
def parse_lef(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise CannotRun("the LEF has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                rects.append((layer, *(float(value) for value in rect.groups())))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    obs_layers = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return float(size.group(1)), float(size.group(2)), pins, obs_layers


def expected_edge(pin):
    for prefix, edge in EDGES:
        if pin.startswith(prefix):
            return edge
    return SOUTH_DEFAULT


def touched_edges(rect, width, height):
    _, x0, y0, x1, y1 = rect
    edges = set()
    if abs(x0) < TOLERANCE:
        edges.add("west")
    if abs(x1 - width) < TOLERANCE:
        edges.add("east")
    if abs(y0) < TOLERANCE:
        edges.add("south")
    if abs(y1 - height) < TOLERANCE:
        edges.add("north")
    return edges


def centred_in(rect, box):
    """A supply pin is the strap's full width, so only its centre must lie
    under the footprint."""
    _, x0, y0, x1, y1 = rect
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def check_lef(args):
    width, height, pins, obs_layers = parse_lef(read_text(args.lef))
    bumps = json.loads(read_text(args.bumps))["bumps"]
    failures = []

    # Signal pins
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    sides = {}
    for name, pin in sorted(signals.items()):
        if not pin["rects"]:
            failures.append(f"pin {name} has no shape")
            continue
        for rect in pin["rects"]:
            if rect[0] not in KEPT_METALS:
                failures.append(f"pin {name} is on {rect[0]}")
        edges = set().union(*(touched_edges(rect, width, height) for rect in pin["rects"]))
        want = expected_edge(name)
        if edges != {want}:
            failures.append(f"pin {name} touches {' and '.join(sorted(edges)) or 'no edge'}, not {want} only")
        sides[want] = sides.get(want, 0) + 1
    print(f"{NAME}: lef {args.lef}, {width} x {height} um, {len(signals)} signal pins "
          + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # Obstructions
    print(f"{NAME}: obstructions on {' '.join(sorted(obs_layers)) or 'no layer'}")
    for layer in sorted(obs_layers):
        if layer in REMOVED:
            failures.append(f"obstruction on {layer}")
    for metal in KEPT_METALS:
        if metal not in obs_layers:
            failures.append(f"no obstruction on {metal}")

    # Supply pins at the bump footprints
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        footprints = [bump["footprint"] for bump in bumps if bump["rail"] == rail]
        sources = sum(len(bump["sources"]) for bump in bumps if bump["rail"] == rail)
        pin = pins.get(rail)
        if pin is None or pin["use"] != use:
            failures.append(f"no {rail} pin of use {use}")
            continue
        covered = set()
        for rect in pin["rects"]:
            if rect[0] != "M7":
                failures.append(f"{rail} shape on {rect[0]}, not M7")
                continue
            homes = [index for index, box in enumerate(footprints) if centred_in(rect, box)]
            if not homes:
                failures.append(f"{rail} shape at ({rect[1]:.3f}, {rect[2]:.3f}) lies under no {rail} footprint")
            covered.update(homes)
        print(f"{NAME}: {rail} {len(pin['rects'])} shapes under {len(covered)} of {len(footprints)} footprints")
        if len(covered) != len(footprints):
            failures.append(f"{len(footprints) - len(covered)} {rail} footprints have no pin shape")
        if len(pin["rects"]) != sources:
            failures.append(f"{rail} has {len(pin['rects'])} pin shapes, the layout {sources} strap feeds")
    return failures


# ------------------------------------------------------------------ SDC
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "port_budget")


def check_sdc(args):
    failures = []
    for path in args.sdc:
        text = read_text(path)
        delays = 0
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0].strip()
            if not code:
                continue
            if re.match(r"(source|package\s+require|load)\b", code):
                failures.append(f"{Path(path).name}:{number} reads another file: {code[:60]}")
            for helper in HELPERS:
                if re.search(rf"\b{helper}\b", code):
                    failures.append(f"{Path(path).name}:{number} calls {helper}")
            if "-reference_pin" in code:
                failures.append(f"{Path(path).name}:{number} counts a delay from a reference pin")
            if re.search(r"\$(::)?env\b|(^|\s)/(opt|usr|home|tmp|work)/", code):
                failures.append(f"{Path(path).name}:{number} names a path outside the repository")
            if re.match(r"set_(input|output)_delay\b", code):
                delays += 1
                if not re.match(r"set_(input|output)_delay\s+-?\d+(\.\d+)?\s", code):
                    failures.append(f"{Path(path).name}:{number} port delay is not a number")
        clocks = re.findall(r"^create_clock\s.*-name\s+(\S+)", text, re.M)
        print(f"{NAME}: sdc {Path(path).name}, clocks {' '.join(clocks) or 'none'}, {delays} port delays")
        if not delays:
            failures.append(f"{Path(path).name} sets no port delay")
    return failures


# ------------------------------------------------------------------ Liberty
def clock_to_output(text, clock):
    """Largest rising-edge delay from the clock to any output, in the file's units."""
    worst = None
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", text, re.S):
        body = match.group(1)
        if not re.search(rf'related_pin\s*:\s*"?{clock}"?\s*;', body) or "rising_edge" not in body:
            continue
        for table in re.finditer(r"cell_(rise|fall)\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\);", body, re.S):
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table.group(2))]
            if values:
                worst = max(values) if worst is None else max(worst, max(values))
    return worst


def check_lib(args):
    failures = []
    found = {}
    for path in args.lib:
        text = read_text(path)
        corner = re.search(r"library\s*\(\s*\"?\w+_(SS|TT|FF)\"?\s*\)", text)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not corner or not voltage:
            raise CannotRun(f"{path} names no corner or no nominal voltage")
        delay = clock_to_output(text, args.clock)
        if delay is None:
            raise CannotRun(f"{path} has no clock-to-output arc of {args.clock}")
        found[corner.group(1)] = (float(voltage.group(1)), delay)
        print(f"{NAME}: lib {Path(path).name}, corner {corner.group(1)}, {voltage.group(1)} V, "
              f"{args.clock} to output at most {delay:.1f}")
    if sorted(found) != ["FF", "SS", "TT"]:
        raise CannotRun(f"corners {' '.join(sorted(found))}, not SS, TT and FF")

    # A view written with several corners loaded gets the slow arcs, so the
    # corners must be strictly ordered.
    if not found["SS"][1] > found["TT"][1] > found["FF"][1]:
        failures.append(f"clock-to-output not ordered SS > TT > FF "
                        f"({found['SS'][1]:.1f}, {found['TT'][1]:.1f}, {found['FF'][1]:.1f})")
    if not found["SS"][0] < found["TT"][0] < found["FF"][0]:
        failures.append("nominal voltages not ordered SS < TT < FF")
    return failures


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views")
    parser.add_argument("--gds")
    parser.add_argument("--top", default="oxbow_plb")
    parser.add_argument("--layer-map", help="the original kit's KLayout technology file")
    parser.add_argument("--lef")
    parser.add_argument("--bumps", help="bump footprints of the layout")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--clock", default="clk_core")
    args = parser.parse_args()

    failures = []
    try:
        if args.gds:
            failures += check_gds(args)
        if args.lef:
            failures += check_lef(args)
        if args.sdc:
            failures += check_sdc(args)
        if args.lib:
            failures += check_lib(args)
        if not (args.gds or args.lef or args.sdc or args.lib):
            raise CannotRun("no view given")
    except CannotRun as error:
        print(f"{NAME}: cannot run: {error}")
        print(f"{NAME}: FAIL")
        return 1
    except Exception as error:
        print(f"{NAME}: cannot run: {type(error).__name__}: {error}")
        print(f"{NAME}: FAIL")
        return 1
    for failure in failures[:40]:
        print(f"{NAME}: FAIL {failure}")
    if len(failures) > 40:
        print(f"{NAME}: FAIL and {len(failures) - 40} more")
    print(f"{NAME}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
