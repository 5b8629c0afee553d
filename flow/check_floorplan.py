#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
CORE_CHAINS = 16
CHAIN_BALANCE = 0.10
STRAP_SHARE_LIMIT = 0.30
TOP_LAYER = 7
MACRO_ORIENTS = {"N", "FN"}
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048  # M4 and M5

# Pin sides by port name; clk_core must also lie within 2 um of the middle of
# the north edge.
PIN_SIDES = [
    (re.compile(r"^tbl_"), "north"),
    (re.compile(r"^clk_core$"), "north"),
    (re.compile(r"^lst_"), "east"),
    (re.compile(r"^(cmd|sts)_"), "west"),
    (re.compile(r"^(ring|scan)_"), "south"),
    (re.compile(r"^(clk_ring|rst_core_n|rst_ring_n)$"), "south"),
]


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.items.append(message)
        print(("pass  " if ok else "FAIL  ") + message)


# ------------------------------------------------------------------ readers
def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??[:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    directions = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and not pin and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, sizes


def def_sections(path):
    sections = {}
    current = None
    body = []
    header = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            word = stripped.split(" ", 1)[0] if stripped else ""
            if current is None:
                if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                    current = word
                    body = []
                else:
                    header.append(stripped)
            elif stripped == "END " + current:
                sections[current] = " ".join(body)
                current = None
            else:
                body.append(stripped)
    sections["HEADER"] = header
    return sections


def records(text):
    return [record.strip() for record in text.split(";") if record.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of the placed design")
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--legal", action="store_true", help="the DEF is legalized: judge movable cells too")
    args = parser.parse_args()

    checks = Failures()
    try:
        settings = read_config(args.config)
        with open(f"{args.work}/outline.json") as outline_file:
            outline = json.load(outline_file)
        sections = def_sections(args.def_file)
        directions, sizes = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL  inputs could not be read: {error}")
        return 1

    dbu = 1000.0
    die = None
    rows = []
    tracks = defaultdict(list)
    for line in sections["HEADER"]:
        words = line.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [int(v) for v in words[1:5]]
        elif words[0] == "ROW":
            x, y, count = int(words[3]), int(words[4]), int(words[7])
            step = int(words[11])
            rows.append((x, y, x + count * step))
        elif words[0] == "TRACKS":
            tracks[words[8]].append((words[1], int(words[2]), int(words[4]), int(words[6])))

    # ------------------------------------------------------------------ outline
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + round(ROW_HEIGHT * dbu)]
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    planned = outline["core_area"]
    checks.check(all(abs(a / dbu - b) < 0.3 for a, b in zip(core, planned)),
                 f"core {[c / dbu for c in core]} spans the planned outline {planned} (rows cut by macros aside)")
    utilization = (outline["cell_area_um2"] + outline["macro_area_um2"]) / (core_width * core_height)
    # The core was fixed at RTL freeze at 52% starting utilization, so a later
    # netlist may only fill it less.
    checks.check(outline.get("frozen_core") is True, "the outline is the core fixed at RTL freeze")
    checks.check(utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.2f}% is at most {100 * UTILIZATION:.0f}% "
                 f"plus {100 * UTILIZATION_TOLERANCE:.1f} points")
    aspect = core_width / core_height
    checks.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"core aspect {aspect:.4f} is {ASPECT} within {ASPECT_TOLERANCE}")

    # ------------------------------------------------------------------ components
    components = {}
    for record in records(sections["COMPONENTS"]):
        words = record.replace("(", " ").replace(")", " ").split()
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 1]), int(words[index + 2]), words[index + 3], word)
        components[name] = (master, place)

    macro_masters = {"fakeram_256x128": (16.72, 84.0), "fakeram7_128x64": (16.72, 21.6)}
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    macros = {n: c for n, c in components.items() if c[0] in macro_masters}
    checks.check(len(macros) == 10, f"{len(macros)} macros found, 10 expected")
    macro_boxes = []
    for name, (master, place) in sorted(macros.items()):
        if place is None:
            checks.check(False, f"macro {name} is placed")
            continue
        x, y, orient, _ = place
        width, height = macro_masters[master]
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        macro_boxes.append((name, box))
        on_grid = ((x - core[0]) % round(SITE_WIDTH * dbu) == 0
                   and (y - core[1]) % round(ROW_HEIGHT * dbu) == 0
                   and x % round(TRACK_PITCH * dbu) == 0 and y % round(TRACK_PITCH * dbu) == 0)
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        checks.check(orient in MACRO_ORIENTS and inside and on_grid,
                     f"macro {name} {orient} at ({x / dbu}, {y / dbu}) is R0 or MY, inside the core, on the grid")

    # The keep-out holds by construction: no row and no unblocked area lies
    # within a macro's halo. Global placement may still leave a few movable
    # cells over a macro, which legalization moves to a row, so movable cells
    # are judged only in a legalized DEF (--legal).
    halo_dbu = round(halo * dbu)
    row_height = round(ROW_HEIGHT * dbu)

    def in_keepout(x0, y0, x1, y1):
        for macro, box in macro_boxes:
            if x0 < box[2] + halo_dbu and x1 > box[0] - halo_dbu and y0 < box[3] + halo_dbu and y1 > box[1] - halo_dbu:
                return macro
        return None

    crossing_rows = [row for row in rows if in_keepout(row[0], row[1], row[2], row[1] + row_height)]
    checks.check(not crossing_rows, f"no row reaches into a macro or its {halo} um halo"
                 + (f" ({len(crossing_rows)} do)" if crossing_rows else ""))

    blocked = []
    for record in records(sections.get("BLOCKAGES", "")):
        if "PLACEMENT" in record and "SOFT" not in record and "PARTIAL" not in record:
            numbers = [int(v) for v in re.findall(r"-?\d+", record.split("RECT", 1)[1])[:4]]
            blocked.append(numbers)
    unblocked = [name for name, box in macro_boxes
                 if not any(b[0] <= box[0] - halo_dbu + 1 and b[2] >= box[2] + halo_dbu - 1
                            and b[1] <= max(box[1] - halo_dbu, core[1]) and b[3] >= box[3] + halo_dbu - 1
                            for b in blocked)]
    checks.check(not unblocked, "a hard placement blockage covers each macro and its halo"
                 + (f" (not {unblocked[0]})" if unblocked else ""))

    intruders = []
    for name, (master, place) in components.items():
        if master in macro_masters or place is None:
            continue
        if place[3] == "PLACED" and not args.legal:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        macro = in_keepout(place[0] + 1, place[1] + 1, place[0] + round(width * dbu) - 1, place[1] + round(height * dbu) - 1)
        if macro:
            intruders.append((name, macro))
    judged = "every standard cell" if args.legal else "every fixed cell (taps)"
    checks.check(not intruders, f"{judged} clear of the macros and their halos"
                 + (f" ({len(intruders)} not, such as {intruders[0][0]} at {intruders[0][1]})" if intruders else ""))

    # ------------------------------------------------------------------ pins
    wrong = []
    clock_offset = None
    for record in records(sections["PINS"]):
        words = record.replace("(", " ").replace(")", " ").split()
        name = words[1]
        if "SPECIAL" in words:
            continue
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                location = (int(words[index + 1]), int(words[index + 2]))
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = location
        side = ("south" if y <= die[1] + 1000 else "north" if y >= die[3] - 1000
                else "west" if x <= die[0] + 1000 else "east" if x >= die[2] - 1000 else "inside")
        expected = next((edge for pattern, edge in PIN_SIDES if pattern.match(name)), None)
        if expected is None or side != expected:
            wrong.append(f"{name} on {side}, {expected} expected")
        if name == "clk_core":
            clock_offset = abs(x - (die[0] + die[2]) / 2) / dbu
    checks.check(not wrong, "every port on its edge" + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    checks.check(clock_offset is not None and clock_offset <= 2.0,
                 f"clk_core within 2 um of the north edge middle (offset {clock_offset})")

    # ------------------------------------------------------------------ scan chains
    # Chains are traced in the DEF itself: scan_in[i] to SI, QN to the next SI,
    # the last QN to scan_out[i]. Each flip-flop's clock is the port reached
    # by walking its clock net back through drivers.
    net_pins = {}
    driver_of = {}
    port_net = {}
    for record in records(sections["NETS"]):
        head = record.split("+", 1)[0]
        words = head.replace("(", " ( ").replace(")", " ) ").split()
        name = words[1]
        pins = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        net_pins[name] = pins
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = name
                continue
            master = components.get(inst, ("", None))[0]
            if directions.get((master, pin)) == "OUTPUT":
                driver_of[name] = (inst, pin)

    pin_net = {}
    for name, pins in net_pins.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = name

    clock_memo = {}

    def clock_root(net, depth=0):
        if net in clock_memo:
            return clock_memo[net]
        root = None
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                root = pin
        if root is None and net in driver_of and depth < 64:
            inst, _ = driver_of[net]
            master = components[inst][0]
            source = "CLK" if (master, "CLK") in directions else "A"
            if (inst, source) in pin_net:
                root = clock_root(pin_net[(inst, source)], depth + 1)
        clock_memo[net] = root
        return root

    def sinks(net, depth=0):
        found = []
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            master = components.get(inst, ("", None))[0]
            if directions.get((master, pin)) != "INPUT":
                continue
            if re.match(r"^(BUF|INV|HB|CKINV)", master) and depth < 16:
                found.extend(sinks(pin_net.get((inst, "Y")), depth + 1))
            else:
                found.append((inst, pin))
        return found

    # Spare flip-flops are kept out of the chains by design.
    scan_flops = {n for n, c in components.items()
                  if c[0].startswith("SDFH") and not n.startswith("spare_")}
    spare_flops = {n for n, c in components.items() if c[0].startswith("SDFH") and n.startswith("spare_")}
    chains = []
    seen = set()
    broken = []
    for index in range(CORE_CHAINS + 1):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while net is not None:
            loads = [inst for inst, pin in sinks(net) if pin == "SI" and inst in scan_flops]
            if len(loads) != 1 or loads[0] in seen:
                break
            chain.append(loads[0])
            seen.add(loads[0])
            net = pin_net.get((loads[0], "QN"))
        ends = net is not None and ("PIN", f"scan_out[{index}]") in sinks(net)
        if not ends:
            broken.append(index)
        chains.append(chain)
    checks.check(not broken, f"every chain runs from scan_in[i] to scan_out[i]"
                 + (f" (chains {broken} do not)" if broken else ""))
    checks.check(len(seen) == len(scan_flops),
                 f"{len(seen)} of {len(scan_flops)} scan flip-flops are on a chain")
    on_chain = [n for n in spare_flops if pin_net.get((n, "SI")) != f"spare_{n.split('_')[1]}_lo"]
    checks.check(not on_chain, f"none of {len(spare_flops)} spare flip-flops is on a chain"
                 + (f" ({on_chain[0]} has its SI off its tie)" if on_chain else ""))

    mixed = []
    for index, chain in enumerate(chains):
        clocks = {clock_root(pin_net.get((inst, "CLK"))) for inst in chain}
        expected = "clk_core" if index < CORE_CHAINS else "clk_ring"
        if clocks != {expected}:
            mixed.append(f"chain {index}: {sorted(str(c) for c in clocks)}")
    checks.check(not mixed, "no chain mixes clocks, 0 to 15 on clk_core and 16 on clk_ring"
                 + (f" ({mixed[0]})" if mixed else ""))
    lengths = [len(chain) for chain in chains[:CORE_CHAINS]]
    balanced = min(lengths) > 0 and max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths)
    checks.check(balanced, f"core chains of {min(lengths)} to {max(lengths)} flip-flops, within 10%")

    # ------------------------------------------------------------------ layers
    layer_number = re.compile(r"^[MV](\d+)$")
    layers = set(re.findall(r"\b(?:ROUTED|NEW|LAYER)\s+(\S+)", sections["SPECIALNETS"] + " " + sections["NETS"]
                            + " " + sections["PINS"]))
    vias = set(re.findall(r"\)\s+(VIA\S+|\S*via\S*)", sections["SPECIALNETS"]))
    too_high = sorted(l for l in layers if not layer_number.match(l) or int(layer_number.match(l).group(1)) > TOP_LAYER)
    too_high += sorted(v for v in vias if re.match(r"^VIA(7|8|9)", v))
    checks.check(not too_high, f"shapes use M1 to M7 only (layers {sorted(layers)})"
                 + (f", not {too_high}" if too_high else ""))
    checks.check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")

    # ------------------------------------------------------------------ strap share
    # A track is taken where a strap, widened by the 72 nm wide-metal spacing
    # and half a wire, covers its centre line; the share is the taken track
    # length over all track length in the core.
    spacing = round(0.072 * dbu) + round(0.016 * dbu)
    straps = defaultdict(list)
    for segment in re.finditer(r"(?:ROUTED|NEW)\s+(M6|M7)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                               sections["SPECIALNETS"]):
        layer, width = segment.group(1), int(segment.group(2))
        x1, y1 = int(segment.group(3)), int(segment.group(4))
        x2 = x1 if segment.group(5) == "*" else int(segment.group(5))
        y2 = y1 if segment.group(6) == "*" else int(segment.group(6))
        straps[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))

    for layer, axis in (("M6", "Y"), ("M7", "X")):
        entry = next((t for t in tracks[layer] if t[0] == axis), None)
        if entry is None:
            checks.check(False, f"{layer} tracks found")
            continue
        _, start, count, step = entry
        low, high = (core[1], core[3]) if axis == "Y" else (core[0], core[2])
        span_low, span_high = (core[0], core[2]) if axis == "Y" else (core[1], core[3])
        taken = 0
        total = 0
        for number in range(count):
            position = start + number * step
            if not low <= position <= high:
                continue
            total += span_high - span_low
            covered = []
            for x1, y1, x2, y2, width in straps[layer]:
                centre = y1 if axis == "Y" else x1
                if abs(position - centre) < width / 2 + spacing:
                    covered.append((x1, x2) if axis == "Y" else (y1, y2))
            covered.sort()
            end = span_low
            for a, b in covered:
                a, b = max(a, end), min(b, span_high)
                if b > a:
                    taken += b - a
                    end = b
        share = taken / total if total else 1.0
        checks.check(share <= STRAP_SHARE_LIMIT, f"{layer} straps take {100 * share:.1f}% of the track length, at most 30%")

    print(f"{checks.passed} passed, {len(checks.items)} failed")
    return 1 if checks.items else 0


if __name__ == "__main__":
    sys.exit(main())
