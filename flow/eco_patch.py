#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Logic patch from a resynthesised netlist onto the routed one
# ============================================================================
"""Find the gates that a functional ECO must add to a routed netlist.

Registers, ports and macro pins pair up by name. Every net of both netlists
is simulated from the same random register, port and macro values; a net of
the new netlist whose values equal those of a routed net is taken as that net
(a cut point). The patch is what remains of the new netlist between the cut
points and the registers whose next state differs from the routed one, or
that the routed netlist lacks. The result is simulated again on fresh values
before it is written; the proof of equality is left to sign-off.
"""

import argparse
import glob
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- Liberty functions


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    """Return {cell: {"inputs": [...], "outputs": {pin: expr}, "kind": k}}."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_at(text, match.end() - 1)
            kind = "comb"
            if re.search(r"\bff\s*\(|\bff_bank\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif "clock_gating_integrated_cell" in body:
                kind = "icg"
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {
                "kind": kind,
                "inputs": [p for p, (d, _) in pins.items() if d == "input"],
                "outputs": {p: f for p, (d, f) in pins.items() if d == "output"},
            }
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace:index + 1]
    raise ValueError("unbalanced Liberty group")


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^])")


def parse_function(text):
    """Liberty function to a nested tuple expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function '%s'" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError("unexpected '%s' in '%s'" % (token, text))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("!", "(") or re.match(r"[A-Za-z_01]", token)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = disjunction()
    if peek() is not None:
        raise ValueError("trailing text in function '%s'" % text)
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ---------------------------------------------------------------- structural Verilog

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, _, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        continue
                    bits = [name] if msb is None else [
                        "%s[%d]" % (name, bit) for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                    if direction in ("input", "output"):
                        for bit in bits:
                            self.ports[bit] = direction
                continue
            if statement.lstrip().startswith("assign"):
                left, right = statement.lstrip()[len("assign"):].split("=", 1)
                self.aliases[clean(left)] = clean(right)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError("%s: cannot read statement '%s'" % (path, statement.strip()[:120]))
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    parts = [clean(part) for part in net[1:-1].split(",")]
                    width = len(parts)
                    for position, part in enumerate(parts):
                        pins["%s[%d]" % (pin, width - 1 - position)] = part
                elif net:
                    pins[pin] = clean(net)
            self.instances[clean(name)] = (master, pins)
        self.resolve_aliases()

    def resolve_aliases(self):
        def root(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net
        self.root = root


def split_statements(body):
    statement = []
    depth = 0
    for char in body:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == ";" and depth == 0:
            yield "".join(statement)
            statement = []
        else:
            statement.append(char)


# ---------------------------------------------------------------- simulation

CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


class Model:
    """Bit-parallel simulation of one netlist's combinational logic."""

    def __init__(self, netlist, cells, holds):
        self.netlist = netlist
        self.cells = cells
        self.holds = holds
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.registers = {}
        self.expressions = {}
        self.supports = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            kind = cell["kind"] if cell else "macro"
            outputs = cell["outputs"] if cell else None
            for pin, net in pins.items():
                net = netlist.root(net)
                pin_base = pin.split("[")[0]
                is_output = (pin_base in outputs) if outputs is not None else (pin_base in MACRO_OUTPUTS)
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if kind == "flop":
                self.registers[name] = master
        for master in {m for m, _ in netlist.instances.values()}:
            cell = cells.get(master)
            if cell and cell["kind"] == "comb":
                self.expressions[master] = {
                    pin: parse_function(function) for pin, function in cell["outputs"].items() if function is not None}
                for pin, function in cell["outputs"].items():
                    if function is None and master.startswith(("TIEHI", "TIELO")):
                        self.expressions[master][pin] = ("const", int(master.startswith("TIEHI")))

    def source_key(self, net):
        """Name of the random value behind a net that no gate drives."""
        if net in CONSTANTS:
            return None
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.netlist.instances[name][0]
            cell = self.cells.get(master)
            if cell is None:
                return "macro:%s/%s" % (name, pin)
            if cell["kind"] == "flop":
                return "reg:%s" % register_key(name)
            if cell["kind"] in ("icg", "latch"):
                return "seq:%s/%s" % (name, pin)
            return None
        if net in self.netlist.ports:
            return "port:%s" % net
        return "undriven:%s" % net

    def simulate(self, values_of, width):
        mask = (1 << width) - 1
        values = {}
        for net, bit in CONSTANTS.items():
            values[net] = mask if bit else 0
        for port, level in self.holds.items():
            values[port] = mask if level else 0
        sys.setrecursionlimit(100000)
        order = self.order()
        for net in order:
            if net in values:
                continue
            key = self.source_key(net)
            if key is not None:
                value = values_of(key)
                if key.startswith("reg:"):
                    name, pin = self.driver[net]
                    if pin.startswith("QN"):
                        value = ~value & mask
                values[net] = value
                continue
            name, pin = self.driver[net]
            master, pins = self.netlist.instances[name]
            expression = self.expressions[master].get(pin)
            if expression is None:
                raise ValueError("%s (%s) has no function on pin %s" % (name, master, pin))
            inputs = {p: values[self.netlist.root(n)] for p, n in pins.items() if p not in self.cells[master]["outputs"]}
            values[net] = evaluate(expression, inputs, mask)
        return values

    def order(self):
        """Nets in an order where every gate's inputs come first."""
        order = []
        state = {}
        for start in list(self.driver) + list(self.netlist.ports) + [self.netlist.root(n) for n in self.all_input_nets()]:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    continue
                state[net] = 1
                stack.append((net, True))
                if self.source_key(net) is None and net in self.driver:
                    name, pin = self.driver[net]
                    master, pins = self.netlist.instances[name]
                    for input_pin, input_net in pins.items():
                        if input_pin not in self.cells[master]["outputs"]:
                            input_net = self.netlist.root(input_net)
                            if state.get(input_net) is None:
                                stack.append((input_net, False))
                            elif state.get(input_net) == 1:
                                raise ValueError("combinational loop through %s" % input_net)
        return order

    def support(self, net):
        """Source keys in the fan-in of a net."""
        net = self.netlist.root(net)
        if net in self.supports:
            return self.supports[net]
        result = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            if current in CONSTANTS or current in self.holds:
                continue
            key = self.source_key(current)
            if key is not None:
                result.add(key)
                continue
            name, _ = self.driver[current]
            master, pins = self.netlist.instances[name]
            for pin, input_net in pins.items():
                if pin not in self.cells[master]["outputs"]:
                    input_net = self.netlist.root(input_net)
                    if input_net not in seen:
                        seen.add(input_net)
                        stack.append(input_net)
        self.supports[net] = frozenset(result)
        return self.supports[net]

    def all_input_nets(self):
        for _, pins in self.netlist.instances.values():
            for net in pins.values():
                yield net


MACRO_OUTPUTS = {"rd_out"}


def register_key(name):
    return name


class RandomSource:
    """Random values in blocks of 64, each block with its own bias per source.

    Control logic needs many inputs at once at one level (reset off, a
    count near zero), which even values seldom give.
    """

    LEVELS = (0, 0, 2, -2, 4, -4, 6, -6)

    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            generator = random.Random("%s/%s" % (self.seed, key))
            value = 0
            for block in range(0, self.width, 64):
                level = generator.choice(self.LEVELS)
                word = generator.getrandbits(64)
                for _ in range(abs(level)):
                    word = (word & generator.getrandbits(64)) if level > 0 else (word | generator.getrandbits(64))
                value |= word << block
            self.cache[key] = value & ((1 << self.width) - 1)
        return self.cache[key]


# ---------------------------------------------------------------- patch


def sink_nets(model, name):
    master, pins = model.netlist.instances[name]
    cell = model.cells.get(master)
    return {pin: model.netlist.root(net) for pin, net in pins.items()
            if cell is None or pin not in cell["outputs"]}


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def write_netlist(routed_path, patch, path):
    """The routed netlist with the patch applied as text."""
    text = open(routed_path).read()
    statements = text[:text.rindex("endmodule")].split(";")
    removed = set(patch["remove"])
    moves = defaultdict(dict)
    for item in patch["reconnect"]:
        moves[item["inst"]][item["pin"]] = item["net"]
    kept = []
    for statement in statements:
        instance = INSTANCE.match(statement)
        if instance and not statement.lstrip().startswith(("input", "output", "wire", "assign", "module")):
            name = clean(instance.group(2))
            if name in removed:
                continue
            for pin, net in moves.get(name, {}).items():
                statement, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, escape(net)), statement)
                if count != 1:
                    sys.exit("eco_patch: pin %s of %s not found once in the routed netlist" % (pin, name))
        kept.append(statement)
    wires = ["\n wire %s" % escape(net) for net in sorted(
             set(patch["nets"]) | {flop["conns"][p] for flop in patch["flops"] for p in ("QN", "Q") if p in flop["conns"]})]
    last_wire = max(index for index, statement in enumerate(kept) if statement.lstrip().startswith("wire"))
    kept[last_wire + 1:last_wire + 1] = wires
    lines = [";".join(kept)]
    for cell in patch["cells"] + patch["flops"]:
        conns = dict(cell["conns"])
        if "clock" in cell:
            conns["CLK"] = cell["clock"]
        pins = ", ".join(".%s(%s)" % (pin, escape(net)) for pin, net in sorted(conns.items()))
        lines.append(" %s %s(%s);" % (cell["master"], escape(cell["name"]), pins))
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed netlist (Verilog)")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL (Verilog)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs")
    parser.add_argument("--hold", action="append", default=[], help="PORT=LEVEL held in both netlists")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers taken as changed whatever the simulation shows (regular expression)")
    parser.add_argument("--spare-prefix", default="spare_", help="spare cells that no RTL names")
    parser.add_argument("--width", type=int, default=8192, help="random values per net")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--report", required=True, help="text summary")
    parser.add_argument("--netlist", help="routed netlist with the patch, clocks on the ports, for equivalence")
    parser.add_argument("--bad-netlist", help="the same with the nets of the first two changed pins swapped, which must fail")
    args = parser.parse_args()

    holds = {}
    for item in args.hold:
        port, level = item.split("=")
        holds[port] = int(level)

    routed = Netlist(args.routed)
    new = Netlist(args.new)
    masters = {m for m, _ in routed.instances.values()} | {m for m, _ in new.instances.values()}
    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    if not paths:
        sys.exit("eco_patch: no Liberty file matches %s" % args.liberty)
    cells, missing = read_liberty(paths, masters)
    macros = [m for m in missing if m.startswith("fakeram")]
    unknown = [m for m in missing if m not in macros]
    if unknown:
        sys.exit("eco_patch: no Liberty view of %s" % ", ".join(unknown))

    routed_model = Model(routed, cells, holds)
    new_model = Model(new, cells, holds)

    # registers and ports pair up by name
    routed_registers = set(routed_model.registers)
    new_registers = set(new_model.registers)
    added = sorted(new_registers - routed_registers)
    lost = sorted(name for name in routed_registers - new_registers if not name.startswith(args.spare_prefix))
    if lost:
        sys.exit("eco_patch: the new netlist lacks %d routed registers, such as %s" % (len(lost), lost[0]))

    source = RandomSource("eco", args.width)
    routed_values = routed_model.simulate(source, args.width)
    new_values = new_model.simulate(source, args.width)
    mask = (1 << args.width) - 1

    # sinks whose function differs: register data, clock-gate enables, outputs, macro inputs
    changed = []
    for name, (master, _) in sorted(new.instances.items()):
        kind = cells[master]["kind"] if master in cells else "macro"
        if kind == "comb" or name in added:
            continue
        if name not in routed.instances:
            sys.exit("eco_patch: %s (%s) is not in the routed netlist" % (name, master))
        routed_pins = sink_nets(routed_model, name)
        for pin, net in sink_nets(new_model, name).items():
            if pin in ("CLK", "clk", "SE", "SI"):
                continue
            if pin not in routed_pins:
                sys.exit("eco_patch: pin %s of %s is not in the routed netlist" % (pin, name))
            if new_values[net] != routed_values[routed_pins[pin]] or any(
                    re.fullmatch(pattern, name) for pattern in args.changed):
                changed.append((name, pin, net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            if new_values[new.root(port)] != routed_values[routed.root(port)]:
                sys.exit("eco_patch: output %s changes, which this tool does not patch" % port)

    # routed nets by their values, the logic nets first
    by_value = defaultdict(list)
    for net in sorted(routed_values, key=lambda n: (n.startswith("clknet") or n.startswith("scan_en"), n)):
        value = routed_values[net]
        if value in (0, mask):
            continue
        by_value[value].append(net)

    def match(net, value):
        """A routed net with these values and the same registers behind it."""
        wanted = new_model.support(net)
        for candidate in by_value.get(value, ()):
            if routed_model.support(candidate) == wanted:
                return candidate
        return None

    patch_cells = []
    patch_nets = {}
    cut_points = {}
    inverters = {}
    counter = [0]

    def new_name(prefix):
        counter[0] += 1
        return "eco_%s%d" % (prefix, counter[0])

    def net_for(net):
        """Routed or patch net that carries the new netlist's net."""
        net = new.root(net)
        if net in CONSTANTS:
            return net
        if net in patch_nets:
            return patch_nets[net]
        value = new_values[net]
        if net in new_model.driver:
            name, pin = new_model.driver[net]
            if name in added:
                patch_nets[net] = "eco_%s" % re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
                return patch_nets[net]
        base = match(net, value) if value not in (0, mask) else None
        if base is not None:
            cut_points[net] = base
            return base
        inverse = ~value & mask
        base = match(net, inverse) if value not in (0, mask) else None
        if base is not None:
            if base not in inverters:
                output = new_name("n")
                inverters[base] = output
                patch_cells.append({"name": new_name("u"), "master": "INVx1_ASAP7_75t_L",
                                    "conns": {"A": base, "Y": output}})
            patch_nets[net] = inverters[base]
            return patch_nets[net]
        if net not in new_model.driver:
            sys.exit("eco_patch: net %s of the new netlist has no driver and no routed match" % net)
        name, pin = new_model.driver[net]
        master, pins = new.instances[name]
        if cells.get(master, {}).get("kind") != "comb":
            sys.exit("eco_patch: %s (%s) would have to be copied" % (name, master))
        output = new_name("n")
        patch_nets[net] = output
        connections = {}
        for cell_pin, cell_net in pins.items():
            if cell_pin in cells[master]["outputs"]:
                connections[cell_pin] = output if new.root(cell_net) == net else None
            else:
                connections[cell_pin] = net_for(cell_net)
        if any(value is None for value in connections.values()):
            sys.exit("eco_patch: %s (%s) drives more than one output" % (name, master))
        patch_cells.append({"name": new_name("u"), "master": master, "conns": connections, "from": name})
        return output

    flops = []
    for name in added:
        master, pins = new.instances[name]
        data = net_for(pins["D"])
        clock = new.root(pins["CLK"])
        if clock not in new.ports:
            sys.exit("eco_patch: new register %s is clocked by %s, not by a port" % (name, clock))
        connections = {"D": data}
        for pin in ("QN", "Q"):
            if pin in pins:
                connections[pin] = net_for(pins[pin])
        flops.append({"name": name, "master": master, "conns": connections, "clock": clock})

    reconnect = []
    for name, pin, net in changed:
        reconnect.append({"inst": name, "pin": pin, "net": net_for(net)})

    # routed cells that only the replaced pins kept alive
    replaced = {(item["inst"], item["pin"]) for item in reconnect}
    used = set()
    for cell in patch_cells:
        for pin, net in cell["conns"].items():
            if pin not in cells[cell["master"]]["outputs"]:
                used.add(net)
    for flop in flops:
        used.add(flop["conns"]["D"])
    removed = []
    frontier = [routed_model.netlist.root(routed.instances[name][1][pin]) for name, pin in replaced]
    dead_loads = set(replaced)
    while frontier:
        net = frontier.pop()
        if net in used or net not in routed_model.driver or net in routed.ports:
            continue
        if any(load not in dead_loads for load in routed_model.loads[net]):
            continue
        name, pin = routed_model.driver[net]
        master, pins = routed.instances[name]
        if cells.get(master, {}).get("kind") != "comb" or name in removed:
            continue
        outputs = [n for p, n in pins.items() if p in cells[master]["outputs"]]
        if any(routed.root(o) != net and routed_model.loads[routed.root(o)] for o in outputs):
            continue
        removed.append(name)
        for input_pin, input_net in pins.items():
            if input_pin not in cells[master]["outputs"]:
                dead_loads.add((name, input_pin))
                frontier.append(routed.root(input_net))

    # fresh values on the patched routed netlist must equal the new netlist's
    check_new = new_model.simulate(RandomSource("check", 4096), 4096)
    check_routed = routed_model.simulate(RandomSource("check", 4096), 4096)
    check_mask = (1 << 4096) - 1
    patch_values = dict(check_routed)
    pending = list(patch_cells)
    flop_keys = {flop["conns"].get("QN"): ("QN", flop["name"]) for flop in flops}
    flop_keys.update({flop["conns"].get("Q"): ("Q", flop["name"]) for flop in flops})
    for net, (pin, name) in flop_keys.items():
        if net is not None:
            value = RandomSource("check", 4096)("reg:%s" % name)
            patch_values[net] = (~value & check_mask) if pin == "QN" else value
    while pending:
        progress = False
        for cell in list(pending):
            outputs = cells[cell["master"]]["outputs"]
            inputs = {p: n for p, n in cell["conns"].items() if p not in outputs}
            if all(n in patch_values or n in CONSTANTS for n in inputs.values()):
                values = {p: (check_mask if CONSTANTS.get(n) else 0) if n in CONSTANTS else patch_values[n]
                          for p, n in inputs.items()}
                for pin, net in cell["conns"].items():
                    if pin in outputs:
                        patch_values[net] = evaluate(parse_function(outputs[pin]), values, check_mask)
                pending.remove(cell)
                progress = True
        if not progress:
            sys.exit("eco_patch: the patch has a loop or an unknown input")
    mismatches = 0
    for item in reconnect:
        new_net = sink_nets(new_model, item["inst"])[item["pin"]]
        if patch_values[item["net"]] != check_new[new_net]:
            mismatches += 1
    for flop in flops:
        new_net = new.root(new.instances[flop["name"]][1]["D"])
        if patch_values[flop["conns"]["D"]] != check_new[new_net]:
            mismatches += 1
    if mismatches:
        sys.exit("eco_patch: %d patched sinks differ from the new netlist on fresh values" % mismatches)

    patch = {
        "routed": args.routed,
        "new": args.new,
        "remove": sorted(removed),
        "nets": sorted(set(patch_nets.values()) | set(inverters.values())),
        "cells": patch_cells,
        "flops": flops,
        "reconnect": reconnect,
    }
    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=1)

    if args.netlist:
        write_netlist(args.routed, patch, args.netlist)
    if args.bad_netlist:
        if len(reconnect) < 2:
            sys.exit("eco_patch: a bad netlist needs two changed pins to swap")
        swapped = [dict(reconnect[0], net=reconnect[1]["net"]), dict(reconnect[1], net=reconnect[0]["net"])]
        write_netlist(args.routed, dict(patch, reconnect=swapped + reconnect[2:]), args.bad_netlist)

    lines = [
        "eco_patch: %d new registers, %d changed sink pins, %d cells added, %d removed, %d cut points"
        % (len(flops), len(reconnect), len(patch_cells), len(removed), len(cut_points)),
    ]
    for item in reconnect:
        lines.append("changed   %s/%s" % (item["inst"], item["pin"]))
    for flop in flops:
        lines.append("register  %s" % flop["name"])
    for name in removed:
        lines.append("removed   %s (%s)" % (name, routed.instances[name][0]))
    masters_added = defaultdict(int)
    for cell in patch_cells:
        masters_added[cell["master"]] += 1
    for master, count in sorted(masters_added.items()):
        lines.append("master    %-28s %d" % (master, count))
    lines.append("check: the patched routed netlist equals the new one on 4096 fresh values at every changed sink")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[-1:]))


if __name__ == "__main__":
    main()
