#!/usr/bin/env python3
# ============================================================================
# register_power.py
# Registers, load rates and power by unit and group
# ============================================================================

import argparse
import re
from collections import defaultdict
from pathlib import Path

from layout_data import CheckError, boolean_function, read_liberty, read_verilog

NAME = "register_power"

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASSING = re.compile(r"^(BUF|HB|assign$)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")


# ------------------------------------------------------------------ inputs
def read_activity(path):
    """Duty of every pin, from a Tcl file of 'set NAME(INST.PIN) {RATE DUTY}' lines.

    The lines after the last of these apply them to a timing session and are
    not read.
    """
    pattern = re.compile(r'^set\s+"[^"(]*\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    duty = {}
    code_from = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('set "'):
                match = pattern.match(line)
                if match is None or code_from is not None:
                    raise CheckError(f"{path}:{number}: unparsed activity line")
                duty[match.group(1).replace("\\", "")] = float(match.group(3))
            elif line.strip() and code_from is None and duty:
                code_from = number
    if not duty:
        raise CheckError(f"{path} holds no activity")
    return duty


def read_power(path):
    """Total power of every instance, in watts, from a tab-separated table."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CheckError(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            power[fields[0]] = float(fields[column])
    return power


# ------------------------------------------------------------------ connectivity
class Design:
    def __init__(self, netlist, liberty):
        self.cells = netlist.cells
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terminals in netlist.net_terminals.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    continue
                self.pins[inst][pin] = net
                if self.cells[inst] == "assign":
                    direction = "OUTPUT" if pin == "Y" else "INPUT"
                else:
                    direction = liberty[self.cells[inst]].directions.get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
        self.liberty = liberty

    def master(self, inst):
        return self.cells[inst]

    def through_buffers(self, net):
        """Logic driver of a net, past repair buffers."""
        while net in self.driver:
            inst, _ = self.driver[net]
            if not PASSING.match(self.master(inst)):
                return inst, net
            net = self.pins[inst]["A"]
        return None, net

    def clock_source(self, net):
        """Clock gate, or None, behind the clock pin of a register."""
        while net in self.driver:
            inst, _ = self.driver[net]
            master = self.master(inst)
            if CLOCK_GATE.match(master):
                return inst
            if not (PASSING.match(master) or INVERTING.match(master)):
                return None
            net = self.pins[inst]["A"]
        return None

    def leaf_driver(self, net):
        return self.driver.get(net, (None, None))[0]

    def value_nets(self, register, output):
        """Nets that carry the register's value: +1 the stored value, -1 its complement."""
        start = -1 if output == "QN" else 1
        nets = {self.pins[register][output]: start}
        pending = [self.pins[register][output]]
        while pending:
            net = pending.pop()
            for inst, _ in self.loads.get(net, ()):
                master = self.master(inst)
                if PASSING.match(master) or INVERTING.match(master):
                    out = self.pins[inst]["Y"]
                    if out not in nets:
                        nets[out] = nets[net] * (-1 if INVERTING.match(master) else 1)
                        pending.append(out)
        return nets


# ------------------------------------------------------------------ hold multiplexer
def hold_probability(design, mux, value_nets, duty):
    """Probability that a cell at D passes the register's own value on.

    The inputs other than the register's value are taken as independent, with
    the duty of the workload. Returns None where the cell reads no value net.
    """
    master = design.liberty[design.master(mux)]
    outputs = [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]
    if len(outputs) != 1 or outputs[0] not in master.functions:
        return None
    function, names = boolean_function(master.functions[outputs[0]])
    pins = design.pins[mux]
    own = {name: value_nets[pins[name]] for name in names if pins.get(name) in value_nets}
    if not own:
        return None
    others = sorted({pins[name] for name in names if name not in own})
    reader = {pins[name]: name for name in names if name not in own}
    probabilities = [duty.get(f"{mux}.{reader[net]}") for net in others]
    if any(p is None for p in probabilities) or len(others) > 12:
        return None
    held = 0.0
    for code in range(1 << len(others)):
        weight = 1.0
        values = {}
        for index, net in enumerate(others):
            bit = code >> index & 1
            weight *= probabilities[index] if bit else 1 - probabilities[index]
            values[net] = bit
        follows = True
        for stored in (0, 1):
            assignment = {}
            for name in names:
                if name in own:
                    assignment[name] = stored if own[name] > 0 else 1 - stored
                else:
                    assignment[name] = values[pins[name]]
            if function(assignment) != stored:
                follows = False
                break
        if follows:
            held += weight
    return held


# ------------------------------------------------------------------ groups
def group_of(register):
    """Unit and register group: bit indexes dropped, generate indexes starred."""
    name = re.sub(r"\$.*$", "", register)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    unit = name.split(".")[0] if name.startswith("u_") else "top"
    return unit, name


def main():
    parser = argparse.ArgumentParser(description="Register groups with load rate and power")
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--activity", help="pin activity of the sustained workload")
    parser.add_argument("--power", help="per-instance power table")
    parser.add_argument("--run", required=True, help="name of the run that gave activity and power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    netlist = read_verilog(args.netlist)
    missing = sorted({m for m in netlist.cells.values() if m not in liberty and m != "assign"})
    if missing:
        raise CheckError(f"no Liberty for {', '.join(missing[:5])}")
    design = Design(netlist, liberty)
    if (args.activity is None) != (args.power is None):
        raise CheckError("give both --activity and --power, or neither")
    duty = read_activity(args.activity) if args.activity else None
    power = read_power(args.power) if args.power else None
    unpowered = [inst for inst, master in netlist.cells.items()
                 if power is not None and inst not in power and master != "assign"]
    if unpowered:
        raise CheckError(f"{len(unpowered)} instances have no power, such as {unpowered[0]}")

    registers = [inst for inst, master in netlist.cells.items() if SEQUENTIAL.match(master)]
    if not registers:
        raise CheckError("the netlist has no register")

    # Each clock driver's power is shared out over the registers that it clocks.
    sinks = defaultdict(int)
    for register in registers:
        sinks[design.leaf_driver(design.pins[register]["CLK"])] += 1

    groups = {}
    inverters = 0
    for register in registers:
        unit, name = group_of(register)
        row = groups.setdefault((unit, name), defaultdict(float))
        row["bits"] += 1
        driver = design.leaf_driver(design.pins[register]["CLK"])
        if power is not None:
            row["register_mw"] += power[register] * 1e3
            if driver is not None:
                row["clock_mw"] += power[driver] * 1e3 / sinks[driver]

        gate = design.clock_source(design.pins[register]["CLK"])
        output = "QN" if "QN" in design.pins[register] else "Q"
        values = design.value_nets(register, output)
        qn_loads = design.loads.get(design.pins[register][output], ())
        inverters += sum(1 for inst, _ in qn_loads if INVERTING.match(design.master(inst)))

        mux, _ = design.through_buffers(design.pins[register]["D"])
        at_d = mux is not None and design.master(mux).startswith("AO32")
        row["hold_mux"] += at_d
        row["qn_inverters"] += sum(1 for inst, _ in qn_loads if INVERTING.match(design.master(inst)))
        row["gated"] += gate is not None
        if duty is None:
            continue
        if gate is not None:
            enable = duty.get(f"{gate}.ENA")
            if enable is None:
                raise CheckError(f"no activity on {gate}.ENA")
            row["load_sum"] += enable
            row["load_bits"] += 1
        elif at_d:
            row["mux_mw"] += power[mux] * 1e3
            held = hold_probability(design, mux, values, duty)
            if held is not None:
                row["load_sum"] += 1 - held
                row["load_bits"] += 1
        elif "E_" not in register.split("$")[-1]:
            row["load_sum"] += 1.0
            row["load_bits"] += 1

    write(args, groups, len(registers), inverters, power)


def write(args, groups, registers, inverters, power):
    units = defaultdict(lambda: defaultdict(float))
    for (unit, _), row in groups.items():
        for key, value in row.items():
            units[unit][key] += value
    every = defaultdict(float)
    for row in units.values():
        for key, value in row.items():
            every[key] += value

    def cells(name, row):
        counts = [name, f"{row['bits']:,.0f}", f"{row['gated']:,.0f}", f"{row['hold_mux']:,.0f}",
                  f"{row['qn_inverters']:,.0f}"]
        if power is None:
            return counts + ["-"] * 4
        load = f"{row['load_sum'] / row['load_bits']:.3f}" if row["load_bits"] else "-"
        return counts + [load, f"{row['register_mw']:.2f}", f"{row['mux_mw']:.2f}", f"{row['clock_mw']:.2f}"]

    counted = power is None
    widths = [44, 6, 6, 6, 6] if counted else [44, 6, 6, 6, 6, 6, 6, 6, 6]
    rule = "  ".join("=" * width for width in widths)

    def line(texts):
        return "  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip()

    head = ["Unit or register group", "Bits", "Gated", "AO32", "QN inv", "Load", "Flops", "Muxes", "Clock"]
    text = [f".. Generated by checks/register_power.py from run {args.run}; do not edit.", ""]
    if counted:
        text += ["The following table gives, for each unit, the register bits, the bits driven by",
                 "a clock gate, the bits with an AO32 at D and the inverters on their outputs.",
                 "", rule, line(["Unit"] + head[1:5]), rule]
    else:
        text += ["The following table gives, for each unit and for each of its register groups of",
                 "32 bits or more, the bits, the bits driven by a clock gate, the bits with an AO32",
                 "at D, the inverters on their outputs, the mean load rate per bit on the",
                 "sustained workload, and the power in mW of the flip-flops, of the AO32 hold",
                 "multiplexers of ungated bits and of the bits' share of the leaf clock drivers.",
                 "", rule, line(head), rule]
    for unit in sorted(units, key=lambda name: -units[name]["bits"]):
        text.append(line(cells(unit if counted else f"**{unit}**", units[unit])))
        if counted:
            continue
        members = [(name, row) for (owner, name), row in groups.items() if owner == unit and row["bits"] >= 32]
        for name, member in sorted(members, key=lambda item: (-item[1]["register_mw"] - item[1]["clock_mw"],
                                                              -item[1]["bits"], item[0])):
            text.append(line(cells(name.replace("*", r"\*"), member)))
    text.append(line(cells("Every register" if counted else "**Every register**", every)))
    text += [rule, ""]
    total = f" Power of every instance in the table: {sum(power.values()) * 1e3:.2f} mW." if power else ""
    text += [f"Inverters driven by a flip-flop output: {inverters:,}.{total}", ""]
    Path(args.out).write_text("\n".join(text))
    print(f"{NAME}: {registers} registers, {every['gated']:.0f} gated, {every['hold_mux']:.0f} with AO32 at D, "
          f"{inverters} inverters on flip-flop outputs; wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        raise SystemExit(f"{NAME}: FAIL {error}")
