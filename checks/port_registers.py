#!/usr/bin/env python3
# ============================================================================
# port_registers.py
# Every port straight to or from a flip-flop
# ============================================================================

import argparse
import re
from fnmatch import fnmatch
from itertools import product

from layout_data import (CheckError, boolean_function, finish, netlist_from_def, read_def,
                         read_lef, read_liberty, read_verilog, run)

NAME = "port_registers"

# The ready inputs of the outgoing channels hold their output registers in
# the same cycle, so they reach logic ahead of a flip-flop.
READY_INPUTS = ("lst_rready", "sts_ready", "tbl_arready")

# Clocks, the scan enable and the scan ports are outside the rule.
OUTSIDE = ("clk_core", "clk_ring", "scan_en", "scan_in*", "scan_out*")

# The functional data pin of every flip-flop, scan or not. The scan mux
# inside a scan flip-flop is part of the cell and is not judged.
FLOP_DATA = "D"

# Above this many independent controls a gate is not a load-enable mux of
# any kind in the library, and the enumeration would only take time.
MOST_CONTROLS = 10


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


# ---------------------------------------------------------------- cell models
class Model:
    def __init__(self, kind):
        self.kind = kind
        self.parity = 0
        self.value = None
        self.outputs = {}


def model_of(master, liberty):
    """What a master is to the trace, from its Liberty functions."""
    if master == "assign":
        model = Model("pass")
        return model
    cell = liberty.get(master)
    if cell is None or cell.latch:
        return Model("other")
    inputs = [pin for pin, kind in cell.directions.items() if kind == "INPUT"]
    outputs = [pin for pin, kind in cell.directions.items() if kind == "OUTPUT"]

    if cell.state is not None:
        model = Model("flop")
        if FLOP_DATA not in inputs or not cell.next_state:
            return Model("other")
        function, names = boolean_function(cell.next_state)
        others = [name for name in names if name != FLOP_DATA]
        signs = set()
        for values in product((0, 1), repeat=len(others)):
            point = dict(zip(others, values))
            low = function(dict(point, **{FLOP_DATA: 0}))
            high = function(dict(point, **{FLOP_DATA: 1}))
            if low != high:
                signs.add(low)
        if len(signs) != 1:
            raise CheckError(f"{master}: next state '{cell.next_state}' has no single polarity of {FLOP_DATA}")
        sign = signs.pop()
        for pin in outputs:
            state = cell.functions.get(pin, "").strip()
            if state == cell.state[0]:
                model.outputs[pin] = sign
            elif len(cell.state) > 1 and state == cell.state[1]:
                model.outputs[pin] = sign ^ 1
        return model

    if not outputs or any(pin not in cell.functions for pin in outputs):
        return Model("other")
    functions = {pin: boolean_function(cell.functions[pin]) for pin in outputs}
    if not inputs and len(outputs) == 1:
        function, _ = functions[outputs[0]]
        model = Model("tie")
        model.value = function({})
        return model
    if len(inputs) == 1 and len(outputs) == 1:
        function, _ = functions[outputs[0]]
        low = function({inputs[0]: 0})
        high = function({inputs[0]: 1})
        if low != high:
            model = Model("pass")
            model.parity = low
            return model
    model = Model("gate")
    model.outputs = functions
    return model


def main():
    parser = argparse.ArgumentParser(description="Ports registered at the boundary")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level Verilog")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="oxbow_plb")
    args = parser.parse_args()

    library = read_lef(args.lef)
    liberty = read_liberty(args.liberty)
    if args.netlist:
        netlist = read_verilog(args.netlist, args.top)
    else:
        netlist = netlist_from_def(read_def(args.def_file, sections=("COMPONENTS", "PINS", "NETS")))
    if not netlist.ports or not netlist.cells:
        raise CheckError("the netlist has no ports or no cells")

    models = {}

    def model(inst):
        master = netlist.cells[inst]
        if master not in models:
            models[master] = model_of(master, liberty)
        return models[master]

    # ---------------------------------------------------------------- pin roles
    def direction(inst, pin):
        if inst == "PIN":
            kind = netlist.ports.get(pin, "")
            return "OUTPUT" if kind == "INPUT" else "INPUT"
        master = netlist.cells[inst]
        if master == "assign":
            return "OUTPUT" if pin == "Y" else "INPUT"
        cell = library.macro(master)
        name = pin if pin in cell.pins else base(pin)
        if name not in cell.pins:
            raise CheckError(f"pin {pin} of {inst} is not a pin of {master}")
        return cell.pins[name]["direction"]

    drivers = {}
    loads = {}
    pins_of = {}
    for net, terminals in netlist.net_terminals.items():
        for inst, pin in terminals:
            if direction(inst, pin) == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin))
            else:
                loads.setdefault(net, []).append((inst, pin))
            pins_of.setdefault(inst, {})[pin] = net

    def output_pins(inst):
        return [(pin, net) for pin, net in pins_of.get(inst, {}).items() if direction(inst, pin) == "OUTPUT"]

    def input_pins(inst):
        return [(pin, net) for pin, net in pins_of.get(inst, {}).items() if direction(inst, pin) == "INPUT"]

    def cell_name(inst, pin):
        return f"{inst} ({netlist.cells[inst]}/{pin})"

    # ---------------------------------------------------------------- backward trace
    def source(net):
        """The first driver behind buffers and inverters, and the inversion on the way."""
        parity = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net, parity)
            seen.add(net)
            constant = re.fullmatch(r"1'b([01])", net or "")
            if constant:
                return ("constant", int(constant.group(1)) ^ parity, 0)
            found = drivers.get(net, [])
            if len(found) != 1:
                return ("undriven", net, parity)
            inst, pin = found[0]
            if inst == "PIN":
                return ("port", pin, parity)
            cell = model(inst)
            if cell.kind == "pass":
                inputs = input_pins(inst)
                if len(inputs) != 1:
                    return ("undriven", net, parity)
                parity ^= cell.parity
                net = inputs[0][1]
                continue
            if cell.kind == "tie":
                return ("constant", cell.value ^ parity, 0)
            return ("cell", (inst, pin), parity)

    # ---------------------------------------------------------------- forward trace
    def ends_of(net):
        """Loads behind buffers and inverters, each with the inversion on the way."""
        ends = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            for inst, pin in loads.get(net, []):
                if inst != "PIN" and model(inst).kind == "pass":
                    for _, following in output_pins(inst):
                        frontier.append((following, parity ^ model(inst).parity))
                    continue
                ends.append((inst, pin, parity))
        return ends

    # ---------------------------------------------------------------- load-enable mux
    def judge_mux(port, inst):
        """'mux' or 'reset' when the gate is the load-enable mux of the one
        flip-flop that it feeds, else the reason. Every input of the gate is
        traced back through buffers and inverters and is the port, the
        flip-flop's own output or a control. Each setting of the controls
        must pass the port, hold the state or give a constant (a reset term);
        controls are taken as independent, so two selects are complementary
        only when they come from one net."""
        gate = model(inst)
        outputs = output_pins(inst)
        if len(outputs) != 1:
            return f"which has {len(outputs)} connected outputs"
        out_pin, out_net = outputs[0]
        function, names = gate.outputs[out_pin]

        ends = ends_of(out_net)
        flops = [end for end in ends
                 if end[0] != "PIN" and model(end[0]).kind == "flop" and end[1] == FLOP_DATA]
        if len(ends) != 1 or len(flops) != 1:
            where = ", ".join(end[1] if end[0] == "PIN" else cell_name(end[0], end[1]) for end in ends[:3])
            plural = "" if len(ends) == 1 else "s"
            return f"whose output drives {len(ends)} load{plural} ({where}) rather than one flip-flop D"
        flop, _, out_parity = flops[0]
        flop_outputs = model(flop).outputs

        # Roles of the gate inputs
        roles = {}
        controls = []
        feedback = False
        for name in names:
            net = pins_of.get(inst, {}).get(name)
            if net is None:
                return f"whose input {name} is unconnected"
            kind, where, parity = source(net)
            if kind == "port" and where == port:
                roles[name] = ("data", None, parity)
            elif kind == "cell" and where[0] == flop and where[1] in flop_outputs:
                roles[name] = ("state", None, parity ^ flop_outputs[where[1]])
                feedback = True
            elif kind == "constant":
                roles[name] = ("constant", where, 0)
            else:
                key = (kind, where)
                if key not in controls:
                    controls.append(key)
                roles[name] = ("control", controls.index(key), parity)
        if not feedback:
            return f"which does not hold {flop}: none of its inputs comes from that flip-flop"
        if len(controls) > MOST_CONTROLS:
            return f"which has {len(controls)} independent controls"

        # Every control setting must load, hold or force a constant
        loaded = set()
        held = False
        forced = False
        for setting in product((0, 1), repeat=len(controls)):
            table = []
            for data, state in ((0, 0), (0, 1), (1, 0), (1, 1)):
                values = {}
                for name, (role, index, parity) in roles.items():
                    if role == "data":
                        values[name] = data ^ parity
                    elif role == "state":
                        values[name] = state ^ parity
                    elif role == "constant":
                        values[name] = index
                    else:
                        values[name] = setting[index] ^ parity
                table.append(function(values) ^ out_parity)
            if table == [0, 1, 0, 1]:
                held = True
            elif table in ([0, 0, 1, 1], [1, 1, 0, 0]):
                loaded.add(table[0])
            elif table in ([0, 0, 0, 0], [1, 1, 1, 1]):
                forced = True
            else:
                return (f"which is not the load-enable mux of {flop}: for one setting of "
                        f"its other inputs, D is neither the input, the held state nor a constant")
        if not loaded:
            return f"which never loads the input into {flop}"
        if len(loaded) > 1:
            return f"which loads the input into {flop} in both polarities"
        if not held:
            return f"which never holds {flop}"
        return "reset" if forced else "mux"

    failures = []
    checked_outputs = 0
    checked_inputs = 0
    unread = []
    constant = []
    direct = 0
    through_mux = 0
    with_reset = 0

    # ---------------------------------------------------------------- outputs
    for port, kind in sorted(netlist.ports.items()):
        if kind != "OUTPUT" or any(fnmatch(port, p) for p in OUTSIDE):
            continue
        checked_outputs += 1
        found = [d for d in drivers.get(netlist.port_nets.get(port), []) if d[0] != "PIN"]
        if len(found) > 1:
            failures.append(f"output {port}: net {netlist.port_nets.get(port)} has {len(found)} drivers")
            continue
        kind, where, _ = source(netlist.port_nets.get(port))
        if kind == "constant":
            constant.append(port)
        elif kind == "cell" and model(where[0]).kind == "flop" and where[1] in model(where[0]).outputs:
            continue
        elif kind == "cell":
            failures.append(f"output {port} is driven by {cell_name(*where)}")
        elif kind == "port":
            failures.append(f"output {port} is driven by input {where}")
        else:
            failures.append(f"output {port} has no driver ({kind} {where})")

    # ---------------------------------------------------------------- inputs
    for port, kind in sorted(netlist.ports.items()):
        if kind != "INPUT" or any(fnmatch(port, p) for p in OUTSIDE):
            continue
        if base(port) in READY_INPUTS:
            continue
        checked_inputs += 1
        judged = set()
        verdicts = []
        ends = ends_of(netlist.port_nets.get(port))
        for inst, pin, _ in ends:
            if inst == "PIN":
                failures.append(f"input {port} reaches output port {pin} directly")
                continue
            cell = model(inst)
            if cell.kind == "flop" and pin == FLOP_DATA:
                verdicts.append("direct")
            elif cell.kind == "gate":
                if inst in judged:
                    continue
                judged.add(inst)
                verdict = judge_mux(port, inst)
                if verdict in ("mux", "reset"):
                    verdicts.append(verdict)
                else:
                    failures.append(f"input {port} reaches {cell_name(inst, pin)}, {verdict}")
            else:
                failures.append(f"input {port} reaches {cell_name(inst, pin)}, "
                                f"which is neither a flip-flop D nor a gate")
        if not ends:
            unread.append(port)
        elif verdicts and all(v == "direct" for v in verdicts):
            direct += 1
        elif verdicts:
            through_mux += 1
            with_reset += "reset" in verdicts

    figures = [f"{checked_outputs} outputs and {checked_inputs} inputs traced "
               f"(ready inputs {', '.join(READY_INPUTS)} and clock and scan ports left out)",
               f"{direct} inputs reach only flip-flop D pins, {through_mux} reach a load-enable mux "
               f"({with_reset} of them with a reset term)"]
    # Constant outputs and unread inputs carry no timing at the port. The
    # sign-off structure check judges them, so they are listed here only.
    if constant:
        figures.append(f"{len(constant)} outputs are tied constant: {' '.join(constant[:8])}"
                       f"{' ...' if len(constant) > 8 else ''}")
    if unread:
        figures.append(f"{len(unread)} inputs reach no cell: {' '.join(unread[:8])}"
                       f"{' ...' if len(unread) > 8 else ''}")
    if checked_outputs == 0 or checked_inputs == 0:
        raise CheckError("no port was traced")
    shown = failures[:40]
    if len(failures) > len(shown):
        shown.append(f"and {len(failures) - len(shown)} more")
    return finish(NAME, shown, figures)


if __name__ == "__main__":
    run(NAME, main)
