#!/usr/bin/env python3
# ============================================================================
# spare_cells.py
# Spare modules for metal ECOs and free routing tracks
# ============================================================================

import argparse
import math
import re
import time
from array import array
from bisect import bisect_left, bisect_right
from pathlib import Path

from layout_data import CheckError, _orient_point, finish, open_text, read_def, read_lef, run

NAME = "spare_cells"
ROOM_MIN = 0.25
ROOM_WINDOW_UM = 10.0
CORNER_TOLERANCE_UM = 3.0
TRACK_LAYERS = ("M2", "M3", "M4", "M5")
SPARE_NAME = re.compile(r"^spare_(\d\d)_(\w+)$")
REGISTER = re.compile(r"^SDFH")
WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WINDOW_BUCKET = 10000


# ------------------------------------------------------------------ module and plan
class ModuleCell:
    def __init__(self, name, master, high, low):
        self.name = name
        self.master = master
        self.high = high
        self.low = low


def _pin_list(text):
    return [] if text == "-" else text.split(",")


def read_module(path):
    """Cells of one spare module, in their west to east order."""
    cells = []
    with open_text(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise CheckError(f"{path}:{number}: unread module row '{line.strip()}'")
            cells.append(ModuleCell(words[0], words[1], *(_pin_list(w) for w in words[2:])))
    if not cells:
        raise CheckError(f"{path} lists no spare cell")
    names = [cell.name for cell in cells]
    if len(set(names)) != len(names):
        raise CheckError(f"{path} lists a cell name twice")
    for role, pin in (("tiehi", "H"), ("tielo", "L")):
        if role not in names:
            raise CheckError(f"{path} has no {role} cell")
    return cells


def read_plan(path):
    """Module id, lower-left corner in um and region, in insertion order."""
    plan = []
    with open_text(path) as table:
        for number, line in enumerate(table, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            try:
                if len(words) != 4 or not re.fullmatch(r"\d\d", words[0]):
                    raise ValueError
                plan.append((words[0], float(words[1]), float(words[2]), words[3]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unread plan row '{stripped}'")
    if not plan:
        raise CheckError(f"{path} places no spare module")
    ids = [row[0] for row in plan]
    if len(set(ids)) != len(ids):
        raise CheckError(f"{path} places a module twice")
    return plan


# ------------------------------------------------------------------ fix list
class FixPin:
    def __init__(self, line, instance, module, master, pin, net):
        self.line = line
        self.instance = instance
        self.module = module
        self.master = master
        self.pin = pin
        self.net = net


def read_fix_list(path):
    """Spare pins that a metal fix connects, one row per pin."""
    rows = []
    with open_text(path) as table:
        for number, line in enumerate(table, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if len(words) != 5:
                raise CheckError(f"{path}:{number}: unread fix row '{stripped}'")
            rows.append(FixPin(number, *words))
    if not rows:
        raise CheckError(f"{path} lists no connection")
    return rows


# ------------------------------------------------------------------ rest state
TIE_PINS = {"tiehi": ("H", "hi"), "tielo": ("L", "lo")}
TIE_NET = re.compile(r"^spare_\d\d_(hi|lo)$")


def rest_states(cells, library):
    """Tie side of every signal pin of a module cell when unused, None for an open output."""
    states = {}
    for cell in cells:
        pins = {pin: "hi" for pin in cell.high}
        pins.update({pin: "lo" for pin in cell.low})
        for pin, data in library.macro(cell.master).pins.items():
            if data["direction"] == "OUTPUT":
                tie = TIE_PINS.get(cell.name)
                pins[pin] = tie[1] if tie is not None and tie[0] == pin else None
        states[cell.name] = pins
    return states


def terminal_nets(nets):
    terminals = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            terminals[(inst, pin)] = net
    return terminals


def spares_in_use(design, plan, cells, library):
    """Spare cells with a pin off its tie net or an output that reaches another pin."""
    states = rest_states(cells, library)
    terminals = terminal_nets(design.nets)
    used = set()
    for module, _, _, _ in plan:
        held = {"hi": set(), "lo": set()}
        for cell in cells:
            name = f"spare_{module}_{cell.name}"
            if name not in design.components:
                continue
            for pin, side in states[cell.name].items():
                net = terminals.get((name, pin))
                if side is not None:
                    held[side].add((name, pin))
                    if net != f"spare_{module}_{side}":
                        used.add(name)
                elif any(t != (name, pin) for t in design.nets.get(net, ())):
                    used.add(name)

        # A tie cell is in use once its net reaches a pin outside the module.
        for cell_name, (pin, side) in TIE_PINS.items():
            name = f"spare_{module}_{cell_name}"
            net = design.nets.get(f"spare_{module}_{side}", ())
            if name in design.components and any(t not in held[side] for t in net):
                used.add(name)
    return used


def named(names, limit=4):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ------------------------------------------------------------------ vias
def read_lef_vias(paths, dbu):
    """Metal rectangles of the fixed vias of the LEFs, in DEF units."""
    vias = {}
    for path in paths:
        via = None
        layer = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                    layer = None
                elif via is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer is not None:
                    numbers = [round(float(w) * dbu) for w in words[1:5]]
                    vias[via].append((layer, _box(*numbers)))
    return vias


def _box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def _def_via(words, vias):
    """One via of the DEF VIAS section, either rectangles or a via rule."""
    name = words[1]
    shapes = []
    rule = {}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "RECT":
            numbers = [int(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
            if len(numbers) != 4:
                raise CheckError(f"unread RECT of via {name}")
            shapes.append((words[index + 1], _box(*numbers)))
            index += 10
            continue
        if word in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
            rule[word] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
            continue
        if word in ("ENCLOSURE", "OFFSET"):
            rule[word] = tuple(int(w) for w in words[index + 1:index + 5])
            index += 5
            continue
        if word == "LAYERS":
            rule[word] = (words[index + 1], words[index + 3])
            index += 4
            continue
        if word == "ROWCOL":
            rule[word] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
            continue
        if word == "POLYGON":
            raise CheckError(f"via {name} has a polygon, which is not read")
        index += 1
    if "LAYERS" in rule:
        for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE"):
            if key not in rule:
                raise CheckError(f"via {name} has no {key}")
        rows, columns = rule.get("ROWCOL", (1, 1))
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        offsets = rule.get("OFFSET", (0, 0, 0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        enclosure = rule["ENCLOSURE"]
        for side, layer in enumerate(rule["LAYERS"]):
            grow_x, grow_y = enclosure[2 * side], enclosure[2 * side + 1]
            centre_x = origin_x + offsets[2 * side]
            centre_y = origin_y + offsets[2 * side + 1]
            shapes.append((layer, (centre_x - width // 2 - grow_x, centre_y - height // 2 - grow_y,
                                   centre_x + width // 2 + grow_x, centre_y + height // 2 + grow_y)))
    if not shapes:
        raise CheckError(f"via {name} of the DEF gives no shape")
    vias[name] = shapes


def _turn(box, orient):
    x0, y0, x1, y1 = box
    points = [_orient_point(x0, y0, orient), _orient_point(x1, y1, orient)]
    return _box(points[0][0], points[0][1], points[1][0], points[1][1])


# ------------------------------------------------------------------ tracks
class TrackCover:
    """Wire cover along every track of one routing layer."""

    def __init__(self, name, horizontal, positions):
        self.name = name
        self.horizontal = horizontal
        self.positions = positions
        self.starts = [array("q") for _ in positions]
        self.ends = [array("q") for _ in positions]
        self.merged = None

    def add(self, box):
        x0, y0, x1, y1 = box
        if self.horizontal:
            across_low, across_high, along_low, along_high = y0, y1, x0, x1
        else:
            across_low, across_high, along_low, along_high = x0, x1, y0, y1
        if along_high <= along_low:
            return
        first = bisect_left(self.positions, across_low)
        last = bisect_right(self.positions, across_high)

        # A shape between two tracks still takes the nearer one.
        if first == last:
            centre = (across_low + across_high) / 2
            if first == len(self.positions) or (first > 0 and centre - self.positions[first - 1]
                                                 < self.positions[first] - centre):
                first -= 1
            if first < 0:
                return
            last = first + 1
        for track in range(first, last):
            self.starts[track].append(along_low)
            self.ends[track].append(along_high)

    def merge(self):
        """Join the overlapping pieces of every track, with running sums."""
        self.merged = []
        for starts, ends in zip(self.starts, self.ends):
            low, high, total = [], [], [0]
            for start, end in sorted(zip(starts, ends)):
                if high and start <= high[-1]:
                    if end > high[-1]:
                        total[-1] += end - high[-1]
                        high[-1] = end
                    continue
                low.append(start)
                high.append(end)
                total.append(total[-1] + end - start)
            self.merged.append((low, high, total))
        self.starts = self.ends = None

    def covered(self, track, low, high):
        """Wire length on one track between low and high."""
        return self._below(track, high) - self._below(track, low)

    def _below(self, track, limit):
        starts, ends, total = self.merged[track]
        index = bisect_right(starts, limit) - 1
        if index < 0:
            return 0
        return total[index] + min(limit, ends[index]) - starts[index]

    def share(self, box):
        """Used share of the tracks that cross a window, and the track count."""
        x0, y0, x1, y1 = box
        across_low, across_high, along_low, along_high = (y0, y1, x0, x1) if self.horizontal else (x0, x1, y0, y1)
        first = bisect_left(self.positions, across_low)
        last = bisect_left(self.positions, across_high)
        tracks = last - first
        if tracks <= 0 or along_high <= along_low:
            raise CheckError(f"no {self.name} track crosses the window {box}")
        used = sum(self.covered(track, along_low, along_high) for track in range(first, last))
        return used / (tracks * (along_high - along_low)), tracks


def track_positions(design, library, name):
    layer = library.layers.get(name)
    if layer is None or layer.direction not in ("HORIZONTAL", "VERTICAL"):
        raise CheckError(f"the technology LEF gives no direction for {name}")
    horizontal = layer.direction == "HORIZONTAL"
    axis = "Y" if horizontal else "X"

    # The DEF tracks are taken over the LEF pitch because M2 alternates
    # pitches inside a row, which one LEF pitch cannot give.
    positions = set()
    for track_axis, start, count, step, layer_name in design.tracks:
        if layer_name == name and track_axis == axis:
            positions.update(start + step * k for k in range(count))
    if not positions:
        raise CheckError(f"the DEF has no {axis} tracks on {name}")
    return horizontal, sorted(positions)


def default_widths(library, dbu):
    widths = {}
    for name, layer in library.layers.items():
        if layer.type == "ROUTING":
            if layer.width <= 0:
                raise CheckError(f"the technology LEF gives no width for {name}")
            widths[name] = round(layer.width * dbu)
    return widths


# ------------------------------------------------------------------ routing
class RoutingReader:
    """Wires and vias of NETS and SPECIALNETS on the track layers."""

    def __init__(self, covers, widths, lef_vias, windows=None):
        self.covers = covers
        self.widths = widths
        self.vias = dict(lef_vias)
        self.rules = {}
        self.windows = None
        if windows is not None:
            self.windows = {}
            for window in windows:
                for column in range(window[0] // WINDOW_BUCKET, window[2] // WINDOW_BUCKET + 1):
                    self.windows.setdefault(column, []).append(window)
        self.sections = set()
        self.shapes = 0

    def read(self, path):
        section = None
        text = []
        with open_text(path) as handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if words and words[0] in ("VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS"):
                        section = words[0]
                        self.sections.add(section)
                    continue
                if line.lstrip().startswith("END " + section):
                    section = None
                    text = []
                    continue
                if ";" not in line:
                    text.append(line)
                    continue
                text.append(line)
                parts = "".join(text).split(";")
                for part in parts[:-1]:
                    words = part.split()
                    if words and words[0] == "-":
                        self._statement(section, words)
                text = [parts[-1]]
        for needed in ("NETS", "SPECIALNETS"):
            if needed not in self.sections:
                raise CheckError(f"{path} has no {needed} section")

    def _statement(self, section, words):
        if section == "VIAS":
            _def_via(words, self.vias)
        elif section == "NONDEFAULTRULES":
            self._rule(words)
        else:
            self._net(words, special=section == "SPECIALNETS")

    def _rule(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[words[1]] = widths

    def _emit(self, layer, box):
        cover = self.covers.get(layer)
        if cover is None:
            return
        if self.windows is not None and not self._in_window(box):
            return
        cover.add(box)
        self.shapes += 1

    def _in_window(self, box):
        for column in range(box[0] // WINDOW_BUCKET, box[2] // WINDOW_BUCKET + 1):
            for window in self.windows.get(column, ()):
                if box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]:
                    return True
        return False

    def _net(self, words, special):
        name = words[1]
        rule = {}
        if "NONDEFAULTRULE" in words:
            rule_name = words[words.index("NONDEFAULTRULE") + 1]
            if rule_name not in self.rules:
                raise CheckError(f"net {name} names the unknown rule {rule_name}")
            rule = self.rules[rule_name]
        index = 2
        count = len(words)
        layer = None
        width = 0
        last = None
        while index < count:
            word = words[index]
            if word == "+":
                keyword = words[index + 1]
                if keyword in WIRE_KEYWORDS:
                    index += 2
                    if keyword == "SHIELD":
                        index += 1
                    layer, width, index = self._path_start(words, index, special, rule)
                    last = None
                    continue
                if keyword in ("SHAPE", "STYLE", "MASK") and layer is not None:
                    index += 3
                    continue
                layer = None
                index += 2
                continue
            if layer is None:
                index += 1
                continue
            if word == "NEW":
                layer, width, index = self._path_start(words, index + 1, special, rule)
                last = None
                continue
            if word == "(":
                point, index = self._point(words, index, last, width, special)
                if last is not None and point[2] is not None:
                    self._segment(layer, width, last, point)
                last = point
                continue
            if word == "RECT":
                if last is None:
                    raise CheckError(f"net {name}: RECT without a point")
                dx0, dy0, dx1, dy1 = (int(w) for w in words[index + 2:index + 6])
                self._emit(layer, _box(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index += 7
                continue
            if word == "VIRTUAL":
                x, y = int(words[index + 2]), int(words[index + 3])
                last = (x, y, None)
                index += 5
                continue
            if word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
                continue
            if word == "TAPER":
                index += 1
                continue
            if word in self.vias:
                if last is None:
                    raise CheckError(f"net {name}: via {word} without a point")
                index = self._via(words, index, last)
                continue
            raise CheckError(f"net {name}: unread routing word '{word}'")

    def _path_start(self, words, index, special, rule):
        layer = words[index]
        index += 1
        if special:
            if not re.fullmatch(r"\d+", words[index]):
                raise CheckError(f"special wire on {layer} has no width")
            width = int(words[index])
            index += 1
        else:
            width = rule.get(layer, self.widths.get(layer, 0))
        return layer, width, index

    def _point(self, words, index, last, width, special):
        values = []
        cursor = index + 1
        while words[cursor] != ")":
            values.append(words[cursor])
            cursor += 1
        if len(values) < 2:
            raise CheckError(f"unread routing point ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])

        # Regular wires run half a width past each point, special wires end
        # flush, and a third value gives the extension itself.
        if len(values) > 2:
            extension = int(values[2])
        else:
            extension = 0 if special else width // 2
        return (x, y, extension), cursor + 1

    def _segment(self, layer, width, start, end):
        half = width // 2
        if start[0] == end[0] and start[1] == end[1]:
            return
        if start[0] == end[0]:
            low, high = (start, end) if start[1] < end[1] else (end, start)
            box = (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
        elif start[1] == end[1]:
            low, high = (start, end) if start[0] < end[0] else (end, start)
            box = (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
        else:
            raise CheckError(f"diagonal wire on {layer} from {start[:2]} to {end[:2]}")
        self._emit(layer, box)

    def _via(self, words, index, point):
        name = words[index]
        index += 1
        orient = "N"
        if index < len(words) and words[index] in ORIENTS:
            orient = words[index]
            index += 1
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if index < len(words) and words[index] == "DO":
            columns, rows = int(words[index + 1]), int(words[index + 3])
            step_x, step_y = int(words[index + 5]), int(words[index + 6])
            index += 7
        for layer, box in self.vias[name]:
            if layer not in self.covers:
                continue
            x0, y0, x1, y1 = _turn(box, orient)
            for column in range(columns):
                for row in range(rows):
                    dx = point[0] + column * step_x
                    dy = point[1] + row * step_y
                    self._emit(layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy))
        return index


def track_covers(def_path, design, library, lef_paths, windows=None):
    covers = {}
    for name in TRACK_LAYERS:
        horizontal, positions = track_positions(design, library, name)
        covers[name] = TrackCover(name, horizontal, positions)
    reader = RoutingReader(covers, default_widths(library, design.dbu),
                           read_lef_vias(lef_paths, design.dbu), windows)
    reader.read(def_path)
    if reader.shapes == 0:
        raise CheckError(f"{def_path} holds no wire on {', '.join(TRACK_LAYERS)}")
    for cover in covers.values():
        cover.merge()
    return covers, reader.shapes


# ------------------------------------------------------------------ usage grid
def grid_shares(cover, die, step):
    """Used share of every bin, by spreading each merged piece over its bins."""
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / step)
    rows = math.ceil((y1 - y0) / step)
    used = [[0] * rows for _ in range(columns)]
    tracks = [[0] * rows for _ in range(columns)]
    along_low, along_high, across_low, across_high = (x0, x1, y0, y1) if cover.horizontal else (y0, y1, x0, x1)
    along_bins = columns if cover.horizontal else rows
    for track, position in enumerate(cover.positions):
        if not across_low <= position < across_high:
            continue
        across_bin = (position - across_low) // step
        for along_bin in range(along_bins):
            if cover.horizontal:
                tracks[along_bin][across_bin] += 1
            else:
                tracks[across_bin][along_bin] += 1
        starts, ends, _ = cover.merged[track]
        for start, end in zip(starts, ends):
            start = max(start, along_low)
            end = min(end, along_high)
            if end <= start:
                continue
            for along_bin in range((start - along_low) // step, (end - 1 - along_low) // step + 1):
                bin_low = along_low + along_bin * step
                piece = min(end, bin_low + step) - max(start, bin_low)
                if cover.horizontal:
                    used[along_bin][across_bin] += piece
                else:
                    used[across_bin][along_bin] += piece
    shares = {}
    for column in range(columns):
        for row in range(rows):
            width = min(x1, x0 + (column + 1) * step) - (x0 + column * step)
            height = min(y1, y0 + (row + 1) * step) - (y0 + row * step)
            length = width if cover.horizontal else height
            if tracks[column][row] == 0:
                raise CheckError(f"the bin at column {column}, row {row} has no {cover.name} track")
            shares[(column, row)] = used[column][row] / (tracks[column][row] * length)
    return shares, columns, rows


def shown_path(path):
    """A path inside the repository relative to its root, others as given."""
    resolved = Path(path).resolve()
    root = Path(__file__).resolve().parents[1]
    return str(resolved.relative_to(root)) if resolved.is_relative_to(root) else str(resolved)


def usage(args):
    began = time.monotonic()
    library = read_lef(args.lef)
    design = read_def(args.def_file, sections=())
    step = round(args.bin * design.dbu)
    if step <= 0:
        raise CheckError(f"bin size {args.bin} um")
    covers, shapes = track_covers(args.def_file, design, library, args.lef)

    grids = {}
    for name in TRACK_LAYERS:
        grids[name], columns, rows = grid_shares(covers[name], design.die, step)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        "# " + "=" * 76,
        f"# {out.name}",
        f"# Routing track share used per {args.bin:g} um bin",
        "# " + "=" * 76,
        f"# Generated by checks/spare_cells.py usage from {shown_path(args.def_file)}",
        f"# design {design.name}, {len(TRACK_LAYERS)} layers, {shapes} wire and via shapes",
        "# x0_um    y0_um    " + "  ".join(f"{name:>5}" for name in TRACK_LAYERS),
    ]
    for row in range(rows):
        for column in range(columns):
            x = design.um(design.die[0] + column * step)
            y = design.um(design.die[1] + row * step)
            values = "  ".join(f"{grids[name][(column, row)]:5.3f}" for name in TRACK_LAYERS)
            lines.append(f"{x:<8.3f} {y:<8.3f} {values}")
    out.write_text("\n".join(lines) + "\n")

    averages = ", ".join(f"{name} {sum(grids[name].values()) / len(grids[name]):.3f}" for name in TRACK_LAYERS)
    figures = [
        f"{columns} x {rows} bins of {args.bin:g} um from {shapes} shapes, written to {out}",
        f"mean used share {averages}",
        f"took {time.monotonic() - began:.1f} s",
    ]
    for line in figures:
        print(f"{NAME}: {line}")
    return 0


# ------------------------------------------------------------------ check
def fix_connections(rows, expected, spares, library, failures):
    """Listed pin to net for every fix row that names a real spare pin."""
    listed = {}
    for row in rows:
        where = f"fix list line {row.line}: {row.instance} {row.pin}"
        if row.instance not in expected:
            failures.append(f"{where}: {row.instance} is not a spare cell of the plan")
            continue
        module, cell = expected[row.instance]
        master = spares[row.instance].master if row.instance in spares else cell.master
        pins = library.macro(master).pins
        if row.module != module:
            failures.append(f"{where}: module {row.module}, but the cell is in module {module}")
        elif row.master != master:
            failures.append(f"{where}: master {row.master}, but the cell is {master}")
        elif row.pin not in pins or pins[row.pin]["use"] in ("POWER", "GROUND"):
            failures.append(f"{where}: {master} has no signal pin {row.pin}")
        elif TIE_NET.match(row.net):
            failures.append(f"{where}: {row.net} is a tie net")
        elif (row.instance, row.pin) in listed:
            failures.append(f"{where}: the pin is listed twice")
        else:
            listed[(row.instance, row.pin)] = row.net
    return listed


def check(args):
    cells = read_module(args.module)
    plan = read_plan(args.plan)
    library = read_lef(args.lef)
    final = read_def(args.def_file, sections=("COMPONENTS", "PINS", "NETS"))
    start = read_def(args.start_def, sections=("COMPONENTS",))
    for design, path in ((final, args.def_file), (start, args.start_def)):
        if not design.components:
            raise CheckError(f"{path} has no components")
    if not final.nets:
        raise CheckError(f"{args.def_file} has no nets")
    dbu = final.dbu
    failures = []
    figures = []

    # ------------------------------------------------------------------ module cells
    for cell in cells:
        pins = library.macro(cell.master).pins
        listed = cell.high + cell.low
        for pin in listed:
            if pin not in pins:
                raise CheckError(f"{args.module}: {cell.master} has no pin {pin}")
        open_inputs = [p for p, data in pins.items() if data["direction"] == "INPUT"
                       and data["use"] not in ("POWER", "GROUND") and p not in listed]
        if open_inputs:
            raise CheckError(f"{args.module}: inputs {','.join(open_inputs)} of {cell.name} are not held")

    expected = {}
    for module, _, _, _ in plan:
        for cell in cells:
            expected[f"spare_{module}_{cell.name}"] = (module, cell)
    spares = {name: c for name, c in final.components.items() if name.startswith("spare_")}
    missing = sorted(set(expected) - set(spares))
    extra = sorted(set(spares) - set(expected))
    wrong = sorted(n for n in spares if n in expected and spares[n].master != expected[n][1].master)
    if missing:
        failures.append(f"{len(missing)} planned spare cells are missing, first {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} cells named spare_* are in no planned module, first {extra[0]}")
    for name in wrong:
        failures.append(f"{name} is {spares[name].master}, not {expected[name][1].master}")
    planned_count = len(plan) * len(cells)
    if len(spares) != planned_count:
        failures.append(f"{len(spares)} spare cells, not {len(plan)} modules x {len(cells)} cells = {planned_count}")

    # ------------------------------------------------------------------ places
    def size(component):
        macro = library.macro(component.master)
        return round(macro.width * dbu), round(macro.height * dbu)

    worst_offset = (0.0, None)
    centres = {}
    for module, corner_x, corner_y, _ in plan:
        x = round(corner_x * dbu)
        y = round(corner_y * dbu)
        boxes = []
        for cell in cells:
            name = f"spare_{module}_{cell.name}"
            width = round(library.macro(cell.master).width * dbu)
            component = spares.get(name)
            if component is not None:
                offset = math.hypot(component.x - x, component.y - y) / dbu
                if offset > worst_offset[0]:
                    worst_offset = (offset, name)
                cell_width, cell_height = size(component)
                boxes.append((component.x, component.y, component.x + cell_width, component.y + cell_height))
            x += width
        if boxes:
            centres[module] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    figures.append(f"largest offset from the planned place {worst_offset[0]:.3f} um"
                   + (f" ({worst_offset[1]})" if worst_offset[1] else ""))
    if worst_offset[0] > CORNER_TOLERANCE_UM:
        failures.append(f"{worst_offset[1]} lies {worst_offset[0]:.3f} um from its planned place, "
                        f"over {CORNER_TOLERANCE_UM:g} um")

    unfixed = sorted(n for n, c in spares.items() if c.status != "FIXED")
    if unfixed:
        failures.append(f"{len(unfixed)} spare cells are not FIXED, first {unfixed[0]}")
    started = {n: c for n, c in start.components.items() if n.startswith("spare_")}
    moved = sorted(n for n in spares if n in started
                   and (spares[n].x, spares[n].y, spares[n].orient) != (started[n].x, started[n].y, started[n].orient))
    resized = sorted(n for n in spares if n in started and spares[n].master != started[n].master)
    removed = sorted(set(started) - set(spares))
    added = sorted(set(spares) - set(started))
    unfixed_start = sorted(n for n, c in started.items() if c.status != "FIXED")
    figures.append(f"against the start layout: {len(moved)} moved, {len(resized)} resized, "
                   f"{len(removed)} missing, {len(added)} added")
    for label, names in (("moved", moved), ("resized", resized), ("missing from the final layout", removed),
                         ("not in the start layout", added), ("not FIXED in the start layout", unfixed_start)):
        if names:
            failures.append(f"{len(names)} spare cells {label}, first {names[0]}")

    # ------------------------------------------------------------------ fix list
    listed = {}
    if args.fix_list:
        listed = fix_connections(read_fix_list(args.fix_list), expected, spares, library, failures)

    # ------------------------------------------------------------------ connections
    terminals = terminal_nets(final.nets)

    wiring = []
    for module, _, _, _ in plan:
        tie_nets = {"hi": (f"spare_{module}_tiehi", "H"), "lo": (f"spare_{module}_tielo", "L")}
        wanted = {side: {tie} for side, tie in tie_nets.items()}
        for cell in cells:
            name = f"spare_{module}_{cell.name}"
            if name not in spares:
                continue
            for side, pins in (("hi", cell.high), ("lo", cell.low)):
                for pin in pins:
                    wanted[side].add((name, pin))
                    net = terminals.get((name, pin))
                    if (name, pin) in listed:
                        if net != listed[(name, pin)]:
                            wiring.append(f"{name} {pin} is on {net or 'no net'}, "
                                          f"not {listed[(name, pin)]} of the fix list")
                    elif net != f"spare_{module}_{side}":
                        wiring.append(f"{name} {pin} is on {net or 'no net'}, not spare_{module}_{side}")
            for pin, data in library.macro(cell.master).pins.items():
                if data["direction"] != "OUTPUT":
                    continue
                net = terminals.get((name, pin))
                if (name, pin) in listed:
                    if net != listed[(name, pin)]:
                        wiring.append(f"{name} {pin} is on {net or 'no net'}, "
                                      f"not {listed[(name, pin)]} of the fix list")
                    continue
                if (name, pin) in tie_nets.values():
                    continue
                others = [t for t in final.nets.get(net, []) if t != (name, pin)]
                if others:
                    wiring.append(f"{name} {pin} is not open: {net} reaches {others[0][0]} {others[0][1]}")
        for side, tie in tie_nets.items():
            net = f"spare_{module}_{side}"
            if tie[0] not in spares:
                continue

            # A tie cell taken into a fix leaves its held inputs undriven.
            if tie in listed:
                if terminals.get(tie) != net and final.nets.get(net):
                    wiring.append(f"{net} has no driver, because {tie[0]} {tie[1]} is on the fix list")
                continue
            if terminals.get(tie) != net:
                wiring.append(f"{tie[0]} {tie[1]} drives {terminals.get(tie) or 'no net'}, not {net}")
            foreign = [t for t in final.nets.get(net, []) if t not in wanted[side]]
            if foreign:
                wiring.append(f"{net} also reaches {foreign[0][0]} {foreign[0][1]} "
                              f"({len(foreign)} pins beyond its module)")
    failures.extend(wiring)

    if args.fix_list:
        used = spares_in_use(final, plan, cells, library)
        idle = sorted({inst for inst, _ in listed} - used)
        figures.append(f"spare cells in use {len(used)}" + (f": {named(used)}" if used else ""))
        if idle:
            failures.append(f"{len(idle)} spare cells of the fix list are not in use, first {idle[0]}")

    # ------------------------------------------------------------------ routing room
    half = round(ROOM_WINDOW_UM * dbu / 2)
    die = final.die
    windows = {}
    for module, (x, y) in centres.items():
        windows[module] = (max(die[0], round(x) - half), max(die[1], round(y) - half),
                           min(die[2], round(x) + half), min(die[3], round(y) + half))
    if windows:
        covers, shapes = track_covers(args.def_file, final, library, args.lef, list(windows.values()))
        worst = None
        for module, window in windows.items():
            for name in TRACK_LAYERS:
                used, tracks = covers[name].share(window)
                free = 1 - used
                if worst is None or free < worst[0]:
                    worst = (free, module, name, tracks)
                if free < ROOM_MIN:
                    failures.append(f"module {module}: free share of {name} is {free:.3f}, under {ROOM_MIN}")
        figures.append(f"routing room: least free share {worst[0]:.3f} on {worst[2]} at module {worst[1]} "
                       f"({worst[3]} tracks in {ROOM_WINDOW_UM:g} um, {shapes} shapes read)")

    # ------------------------------------------------------------------ figures
    by_master = {}
    for component in spares.values():
        by_master[component.master] = by_master.get(component.master, 0) + 1
    figures.append(f"spare cells {len(spares)}: "
                   + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    regions = {}
    for _, _, _, region in plan:
        regions[region] = regions.get(region, 0) + 1
    figures.append(f"modules {len(plan)}: " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))

    if centres:
        farthest = {}
        for name, component in final.components.items():
            if not REGISTER.match(component.master) or not name.startswith("u_"):
                continue
            width, height = size(component)
            x = component.x + width / 2
            y = component.y + height / 2
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
            unit = name.replace("\\", "").split(".")[0]
            if distance > farthest.get(unit, (-1, None))[0]:
                farthest[unit] = (distance, name.replace("\\", ""))
        for unit, (distance, name) in sorted(farthest.items()):
            figures.append(f"{unit}: farthest register {distance / dbu:.1f} um from a module ({name})")
    return finish(NAME, failures, figures)


# ------------------------------------------------------------------ power
def rst_table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def power(args):
    cells = read_module(args.module)
    plan = read_plan(args.plan)
    expected = {f"spare_{module}_{cell.name}": cell.master for module, _, _, _ in plan for cell in cells}
    found = {}
    with open_text(args.instances) as table:
        header = table.readline().split()
        columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        if tuple(header) != columns:
            raise CheckError(f"{args.instances}: header {header} is not {list(columns)}")
        for number, line in enumerate(table, 2):
            words = line.split()
            if len(words) != len(columns):
                raise CheckError(f"{args.instances}:{number}: unread line '{line.strip()}'")
            if words[0] in expected:
                found[words[0]] = (words[1], *(float(w) for w in words[2:]))
    missing = sorted(set(expected) - set(found))
    if missing:
        raise CheckError(f"{len(missing)} spare cells have no power row, first {missing[0]}")
    wrong = sorted(n for n in found if found[n][0] != expected[n])
    if wrong:
        raise CheckError(f"{wrong[0]} is {found[wrong[0]][0]} in the power run, not {expected[wrong[0]]}")

    by_cell = {}
    for name, (master, internal, switching, leakage, total) in found.items():
        entry = by_cell.setdefault(master, [0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, leakage, internal, switching, total)):
            entry[index] += value
    rows = [("Kit cell", "Count", "Leakage (uW)", "Internal (uW)", "Switching (uW)", "Total (uW)")]
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for master in [cell.master for cell in cells if cell.master in by_cell and cell.master not in
                   [c.master for c in cells[:cells.index(cell)]]]:
        entry = by_cell[master]
        sums = [a + b for a, b in zip(sums, entry)]
        rows.append((f"``{master}``", f"{entry[0]:,}", *(f"{value * 1e6:.3f}" for value in entry[1:])))
    rows.append(("All spare cells", f"{sums[0]:,}", *(f"{value * 1e6:.3f}" for value in sums[1:])))

    regions = {}
    for _, _, _, region in plan:
        regions[region] = regions.get(region, 0) + 1
    region_rows = [("Region", "Modules", "Spare cells")]
    region_rows += [(f"``{region}``" if region.startswith("u_") else region, str(count), f"{count * len(cells):,}")
                    for region, count in sorted(regions.items())]

    with open(args.out, "w") as out:
        out.write(f".. Generated by checks/spare_cells.py power from {args.label}; do not edit.\n\n")
        out.write("The spare cells by kit cell, with their power at TT on the sustained workload, are given in\n"
                  "the following table.\n\n")
        out.write("\n".join(rst_table(rows)) + "\n\n")
        out.write("The modules by the region of the plan are given in the following table.\n\n")
        out.write("\n".join(rst_table(region_rows)) + "\n")
    figures = [f"{sums[0]} spare cells draw {sums[4] * 1e6:.3f} uW, leakage {sums[1] * 1e6:.3f} uW",
               f"table written to {args.out}"]
    return finish(NAME, [], figures)


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="Spare modules and free routing tracks")
    commands = parser.add_subparsers(dest="command", required=True)

    grid = commands.add_parser("usage", help="track share used per bin")
    grid.add_argument("--def", dest="def_file", required=True)
    grid.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    grid.add_argument("--bin", type=float, default=5.0, help="bin side in um")
    grid.add_argument("--out", required=True)

    audit = commands.add_parser("check", help="spare modules of the final layout")
    audit.add_argument("--def", dest="def_file", required=True)
    audit.add_argument("--start-def", required=True)
    audit.add_argument("--lef", nargs="+", required=True)
    audit.add_argument("--module", required=True)
    audit.add_argument("--plan", required=True)
    audit.add_argument("--fix-list", help="spare pins that a metal fix connects, with their nets")
    energy = commands.add_parser("power", help="spare cells and their power, as a table")
    energy.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    energy.add_argument("--module", required=True)
    energy.add_argument("--plan", required=True)
    energy.add_argument("--label", required=True, help="name of the run that made the power file")
    energy.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"usage": usage, "check": check, "power": power}[args.command](args)


if __name__ == "__main__":
    run(NAME, main)
