# ============================================================================
# layout_data.py
# LEF, DEF and netlist readers for the checks
# ============================================================================

import gzip
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def finish(name, failures, figures=()):
    """Print the figures and the verdict, and return the exit status."""
    for line in figures:
        print(f"{name}: {line}")
    for line in failures:
        print(f"{name}: FAIL {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{name}: {verdict}")
    return 1 if failures else 0


def run(name, body):
    """Run a check body, which fails when it cannot run."""
    try:
        status = body()
    except CheckError as error:
        print(f"{name}: cannot run: {error}")
        print(f"{name}: FAIL")
        status = 1
    sys.exit(status)


# ------------------------------------------------------------------ LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.class_ = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.class_.startswith("BLOCK")

    @property
    def is_physical(self):
        """Tap, fill and decap cells, which carry no logic."""
        if self.class_ in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"):
            return True
        return re.match(r"(TAPCELL|FILLER|DECAP)", self.name) is not None


class Layer:
    def __init__(self, name):
        self.name = name
        self.type = ""
        self.direction = ""
        self.pitch = 0.0
        self.offset = None
        self.width = 0.0
        self.spacing = 0.0
        self.spacing_table = []


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.manufacturing_grid = 0.0

    def macro(self, name):
        if name not in self.macros:
            raise CheckError(f"master {name} is in no LEF given")
        return self.macros[name]


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        macro = None
        layer = None
        pin = None
        skip = None
        in_table = False
        in_string = False
        with open_text(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key in ("PROPERTYDEFINITIONS", "UNITS"):
                    skip = key
                    continue
                if skip is not None:
                    if key == "END" and len(words) > 1 and words[1] == skip:
                        skip = None
                    continue
                if layer is not None:
                    if in_string or line.count('"') % 2:
                        in_string = in_string != (line.count('"') % 2 == 1)
                        continue
                    if key == "END" and len(words) > 1 and words[1] == layer.name:
                        layer = None
                    elif in_table and key == "WIDTH":
                        values = [float(w) for w in words[1:] if w != ";"]
                        if len(values) < 2:
                            raise CheckError(f"{path}: unread spacing row '{line.strip()}'")
                        layer.spacing_table.append((values[0], max(values[1:])))
                        in_table = ";" not in words
                    elif key == "SPACINGTABLE":
                        in_table = True
                    elif key == "TYPE":
                        layer.type = words[1]
                    elif key == "DIRECTION":
                        layer.direction = words[1]
                    elif key == "PITCH":
                        layer.pitch = float(words[1])
                    elif key == "OFFSET":
                        layer.offset = float(words[1])
                    elif key == "WIDTH":
                        layer.width = float(words[1])
                    elif key == "SPACING" and len(words) == 3:
                        layer.spacing = max(layer.spacing, float(words[1]))
                    continue
                if macro is not None:
                    if key == "END" and len(words) > 1 and words[1] == macro.name:
                        macro = None
                    elif key == "CLASS" and pin is None:
                        macro.class_ = " ".join(w for w in words[1:] if w != ";")
                    elif key == "SIZE":
                        macro.width = float(words[1])
                        macro.height = float(words[3])
                    elif key == "PIN":
                        pin = words[1]
                        macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
                    elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif pin is not None and key == "DIRECTION":
                        macro.pins[pin]["direction"] = words[1]
                    elif pin is not None and key == "USE":
                        macro.pins[pin]["use"] = words[1]
                    continue
                if key == "MACRO":
                    macro = Macro(words[1])
                    library.macros[macro.name] = macro
                elif key == "LAYER" and len(words) >= 2:
                    layer = Layer(words[1])
                    library.layers[layer.name] = layer
                    in_table = False
                elif key in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    skip = words[1]
                elif key == "MANUFACTURINGGRID":
                    library.manufacturing_grid = float(words[1])
    return library


def wide_spacing(layer, width):
    """Spacing that a wire of this width needs, from the layer's table."""
    spacing = layer.spacing
    for row_width, row_spacing in layer.spacing_table:
        if width >= row_width:
            spacing = max(spacing, row_spacing)
    return spacing


# ------------------------------------------------------------------ DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.ports = []


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.special_shapes = []
        self.nets = {}

    def um(self, value):
        return value / self.dbu

    def core_box(self):
        if not self.rows:
            raise CheckError("the DEF has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + self.row_height())

    def row_height(self):
        heights = sorted({r[1] for r in self.rows})
        if len(heights) < 2:
            raise CheckError("the DEF has too few rows to give a row height")
        return min(b - a for a, b in zip(heights, heights[1:]))

    def site_width(self):
        steps = [r[5] for r in self.rows if r[5] > 0]
        if not steps:
            raise CheckError("the DEF rows give no site step")
        return min(steps)


SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def _statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if ";" in line:
            joined = " ".join(text)
            parts = joined.split(";")
            for part in parts[:-1]:
                yield part.split()
            text = [parts[-1]]


def read_def(path, sections=SECTIONS):
    """Read the sections asked for, because the NETS section is slow."""
    design = Design()
    with open_text(path) as handle:
        section = None
        body = []
        for line in handle:
            stripped = line.strip()
            if section:
                if stripped.startswith("END " + section):
                    if section in sections:
                        _read_section(design, section, body)
                    section = None
                    body = []
                elif section in sections:
                    body.append(stripped)
                continue
            words = stripped.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in SECTIONS:
                section = words[0]
            elif words[0] == "DESIGN":
                design.name = words[1]
            elif words[0] == "UNITS":
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                design.rows.append([x, y, x + count_x * step_x, y, words[2], step_x])
            elif words[0] == "TRACKS":
                design.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    return design


def _read_section(design, section, body):
    for words in _statements(body):
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            _component(design, words)
        elif section == "PINS":
            _pin(design, words)
        elif section == "SPECIALNETS":
            _special_net(design, words)
        elif section == "NETS":
            _net(design, words)


def _component(design, words):
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component.status = word
            component.x = int(words[index + 2])
            component.y = int(words[index + 3])
            component.orient = words[index + 5]
        elif word == "UNPLACED":
            component.status = word
    design.components[component.name] = component


def _pin(design, words):
    pin = Pin(words[1])
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin.net = words[index + 1]
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and port is None):
            port = {"layer": None, "rect": None, "place": None, "orient": "N", "status": ""}
            pin.ports.append(port)
            if word == "PORT":
                index += 1
                continue
        if word == "LAYER":
            port["layer"] = words[index + 1]
            numbers = []
            cursor = index + 2
            while len(numbers) < 4 and cursor < len(words):
                if re.fullmatch(r"-?\d+", words[cursor]):
                    numbers.append(int(words[cursor]))
                cursor += 1
            port["rect"] = tuple(numbers)
        elif word in ("PLACED", "FIXED", "COVER"):
            port["status"] = word
            port["place"] = (int(words[index + 2]), int(words[index + 3]))
            port["orient"] = words[index + 5]
        index += 1
    design.pins[pin.name] = pin


def pin_boxes(pin):
    """Absolute rectangles of a pin's shapes, in DEF units."""
    boxes = []
    for port in pin.ports:
        if port["rect"] is None or port["place"] is None:
            continue
        x0, y0, x1, y1 = port["rect"]
        corners = [(x0, y0), (x1, y1)]
        turned = [_orient_point(x, y, port["orient"]) for x, y in corners]
        px, py = port["place"]
        xs = [px + x for x, _ in turned]
        ys = [py + y for _, y in turned]
        boxes.append((port["layer"], min(xs), min(ys), max(xs), max(ys)))
    return boxes


def _orient_point(x, y, orient):
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    return table[orient]


def _special_net(design, words):
    name = words[1]
    use = ""
    for index, word in enumerate(words):
        if word == "USE":
            use = words[index + 1]
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(words):
            layer = words[index + 1]
            width = int(words[index + 2]) if re.fullmatch(r"\d+", words[index + 2]) else 0
            index += 3
            shape = ""
            points = []
            while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                if words[index] == "SHAPE":
                    shape = words[index + 1]
                    index += 2
                    continue
                if words[index] == "(":
                    values = []
                    cursor = index + 1
                    while words[cursor] != ")":
                        values.append(words[cursor])
                        cursor += 1
                    last = points[-1] if points else (0, 0)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = cursor + 1
                    continue
                if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("USE", "SOURCE", "WEIGHT"):
                    break
                index += 1
            for start, end in zip(points, points[1:]):
                half = width // 2
                if start[0] == end[0]:
                    box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
                else:
                    box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
                design.special_shapes.append((name, use, layer, shape, box))
            continue
        if word == "RECT" and index + 1 < len(words):
            layer = words[index + 1]
            numbers = [int(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)][:4]
            box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            design.special_shapes.append((name, use, layer, "RECT", box))
            index += 2
            continue
        index += 1


def _net(design, words):
    name = words[1]
    terminals = []
    index = 2
    while index < len(words) and words[index] == "(":
        terminals.append((words[index + 1], words[index + 2]))
        index += 4
    design.nets[name] = terminals


# ------------------------------------------------------------------ Liberty
class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.latch = False


_LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|next_state)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    """Pin directions, output functions and flip-flop state of every cell."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in _LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, LibertyCell(name))
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = name
            elif group == "ff":
                cell.state = tuple(part.strip() for part in name.split(","))
                pin = None
            elif group in ("latch", "statetable"):
                cell.latch = True
                pin = None
            elif attribute == "next_state":
                cell.next_state = value
            elif pin is not None and attribute == "direction":
                cell.directions[pin] = value.strip().upper()
            elif pin is not None and attribute == "function":
                cell.functions[pin] = value.strip()
    if not cells:
        raise CheckError("no Liberty cell was read")
    return cells


_BOOLEAN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def boolean_function(text):
    """A Liberty function as a Python callable of a dict of 0/1 values, and its inputs."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _BOOLEAN_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"cannot parse function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    cursor = 0

    def peek():
        return tokens[cursor] if cursor < len(tokens) else None

    def take():
        nonlocal cursor
        cursor += 1
        return tokens[cursor - 1]

    # Precedence: not, then xor, then and (also by juxtaposition), then or.
    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
            result = f"({inner})"
        elif token == "!":
            result = f"(1 ^ {primary()})"
        elif token in ("0", "1"):
            result = token
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{token!r}]"
        else:
            raise CheckError(f"unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            result = f"(1 ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    body = disjunction()
    if peek() is not None:
        raise CheckError(f"trailing '{peek()}' in function '{text}'")
    return eval(f"lambda v: {body}"), names


# ------------------------------------------------------------------ connectivity
class Netlist:
    """Cells and nets of a flat netlist, with ports as terminals of PIN."""

    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.port_nets = {}
        self.net_terminals = {}

    def connect(self, net, inst, pin):
        self.net_terminals.setdefault(net, []).append((inst, pin))


def netlist_from_def(design):
    netlist = Netlist()
    for name, component in design.components.items():
        netlist.cells[name] = component.master
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        netlist.ports[name] = pin.direction
        netlist.port_nets[name] = pin.net
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                netlist.connect(net, "PIN", pin)
            else:
                netlist.connect(net, inst, pin)
    return netlist


_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                    re.S)


def _tokens(text):
    for token in _TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def read_verilog(path, top=None):
    """Flat gate-level netlist of one module, bits expanded."""
    with open_text(path) as handle:
        tokens = list(_tokens(handle.read()))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            start = index
            while tokens[index] != "endmodule":
                index += 1
            modules[tokens[start + 1].lstrip("\\")] = tokens[start:index]
        index += 1
    if not modules:
        raise CheckError(f"{path} holds no module")
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    return _module_netlist(modules[top])


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _module_netlist(tokens):
    netlist = Netlist()
    widths = {}
    index = 0
    keywords = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}

    def read_range(cursor):
        if tokens[cursor] == "[":
            msb = int(tokens[cursor + 1])
            lsb = int(tokens[cursor + 3])
            return (msb, lsb), cursor + 5
        return None, cursor

    def bits_of(cursor):
        """Bits of one expression and the cursor after it."""
        token = tokens[cursor]
        if token == "{" and re.fullmatch(r"\d+", tokens[cursor + 1]) and tokens[cursor + 2] == "{":
            count = int(tokens[cursor + 1])
            part, cursor = bits_of(cursor + 2)
            return part * count, cursor + 1
        if token == "{":
            bits = []
            cursor += 1
            while tokens[cursor] != "}":
                if tokens[cursor] == ",":
                    cursor += 1
                    continue
                part, cursor = bits_of(cursor)
                bits.extend(part)
            return bits, cursor + 1
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
            else:
                text = format(int(digits), "b")
            text = text.rjust(int(size), "0")[-int(size):]
            return [f"1'b{c}" for c in text], cursor + 1
        name = _name(token)
        cursor += 1
        if cursor < len(tokens) and tokens[cursor] == "[":
            if tokens[cursor + 2] == ":":
                msb, lsb = int(tokens[cursor + 1]), int(tokens[cursor + 3])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{b}]" for b in range(msb, lsb + step, step)], cursor + 5
            return [f"{name}[{tokens[cursor + 1]}]"], cursor + 3
        if name in widths and widths[name] is not None:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{b}]" for b in range(msb, lsb + step, step)], cursor
        return [name], cursor

    index = tokens.index(";") + 1
    assigns = []
    while index < len(tokens):
        token = tokens[index]
        if token in keywords:
            kind = token
            rng, cursor = read_range(index + 1)
            names = []
            while tokens[cursor] != ";":
                if tokens[cursor] != ",":
                    names.append(_name(tokens[cursor]))
                cursor += 1
            for name in names:
                widths[name] = rng
                if kind in ("input", "output", "inout"):
                    if rng is None:
                        netlist.ports[name] = kind.upper()
                    else:
                        msb, lsb = rng
                        step = -1 if msb >= lsb else 1
                        for bit in range(msb, lsb + step, step):
                            netlist.ports[f"{name}[{bit}]"] = kind.upper()
            index = cursor + 1
            continue
        if token == "assign":
            left, cursor = bits_of(index + 1)
            right, cursor = bits_of(cursor + 1)
            assigns.append((left, right))
            index = cursor + 1
            continue
        if token == ";":
            index += 1
            continue
        master = _name(token)
        inst = _name(tokens[index + 1])
        cursor = index + 2
        if tokens[cursor] == "#":
            depth = 0
            while True:
                if tokens[cursor] == "(":
                    depth += 1
                elif tokens[cursor] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                cursor += 1
            inst = _name(tokens[cursor + 1])
            cursor += 2
        netlist.cells[inst] = master
        cursor += 1
        while tokens[cursor] != ")":
            if tokens[cursor] == ".":
                pin = _name(tokens[cursor + 1])
                cursor += 3
                if tokens[cursor] == ")":
                    cursor += 1
                    continue
                bits, cursor = bits_of(cursor)
                cursor += 1
                if len(bits) == 1:
                    netlist.connect(bits[0], inst, pin)
                else:
                    top = len(bits) - 1
                    for offset, bit in enumerate(bits):
                        netlist.connect(bit, inst, f"{pin}[{top - offset}]")
            else:
                cursor += 1
        index = cursor + 2
    for name, direction in netlist.ports.items():
        netlist.connect(name, "PIN", name)
        netlist.port_nets[name] = name
    for left, right in assigns:
        for target, source in zip(left, right):
            netlist.cells[f"assign:{target}"] = "assign"
            netlist.connect(source, f"assign:{target}", "A")
            netlist.connect(target, f"assign:{target}", "Y")
    return netlist
