#!/usr/bin/env python3
# ============================================================================
# port_registers.py
# Every port straight to or from a flip-flop
# ============================================================================

import argparse
import re
from fnmatch import fnmatch

from layout_data import (CheckError, finish, netlist_from_def, read_def, read_lef,
                         read_verilog, run)

NAME = "port_registers"

# The ready inputs of the outgoing channels hold their output registers in
# the same cycle, so they reach logic ahead of a flip-flop.
READY_INPUTS = ("lst_rready", "sts_ready", "tbl_arready")

# Clocks, the scan enable and the scan ports are outside the rule.
OUTSIDE = ("clk_core", "clk_ring", "scan_en", "scan_in*", "scan_out*")

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^(DFF|SDF)")
FLOP_OUTPUTS = ("Q", "QN")
FLOP_DATA = ("D",)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Ports registered at the boundary")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level Verilog")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="oxbow_plb")
    args = parser.parse_args()

    library = read_lef(args.lef)
    if args.netlist:
        netlist = read_verilog(args.netlist, args.top)
    else:
        netlist = netlist_from_def(read_def(args.def_file, sections=("COMPONENTS", "PINS", "NETS")))
    if not netlist.ports or not netlist.cells:
        raise CheckError("the netlist has no ports or no cells")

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
            pins_of.setdefault(inst, []).append((pin, net))

    def passes(inst):
        if inst == "PIN":
            return False
        master = netlist.cells[inst]
        return master == "assign" or PASS_THROUGH.match(master) is not None

    def output_net(inst):
        for pin, net in pins_of.get(inst, []):
            if direction(inst, pin) == "OUTPUT":
                return net
        return None

    def input_net(inst):
        for pin, net in pins_of.get(inst, []):
            if direction(inst, pin) == "INPUT":
                return net
        return None

    failures = []
    checked_outputs = 0
    checked_inputs = 0
    unread = []
    constant = []

    # ---------------------------------------------------------------- outputs
    for port, kind in sorted(netlist.ports.items()):
        if kind != "OUTPUT" or any(fnmatch(port, p) for p in OUTSIDE):
            continue
        checked_outputs += 1
        net = netlist.port_nets.get(port)
        path = []
        while True:
            found = [d for d in drivers.get(net, []) if d[0] != "PIN"]
            if len(found) != 1:
                failures.append(f"output {port}: net {net} has {len(found)} drivers")
                break
            inst, pin = found[0]
            path.append(netlist.cells[inst])
            if passes(inst):
                net = input_net(inst)
                if net is None:
                    failures.append(f"output {port}: {inst} has no input net")
                    break
                continue
            if TIE.match(netlist.cells[inst]):
                constant.append(port)
            elif not (FLOP.match(netlist.cells[inst]) and pin in FLOP_OUTPUTS):
                failures.append(f"output {port} is driven by {inst} ({netlist.cells[inst]}/{pin}) "
                                f"through {' '.join(path[:-1]) or 'a wire'}")
            break

    # ---------------------------------------------------------------- inputs
    for port, kind in sorted(netlist.ports.items()):
        if kind != "INPUT" or any(fnmatch(port, p) for p in OUTSIDE):
            continue
        if base(port) in READY_INPUTS:
            continue
        checked_inputs += 1
        frontier = [netlist.port_nets.get(port)]
        seen = set()
        ends = 0
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    failures.append(f"input {port} reaches output port {pin} directly")
                    continue
                if passes(inst):
                    following = output_net(inst)
                    if following is not None:
                        frontier.append(following)
                    continue
                ends += 1
                if not (FLOP.match(netlist.cells[inst]) and pin in FLOP_DATA):
                    failures.append(f"input {port} reaches {inst} ({netlist.cells[inst]}/{pin})")
        if ends == 0:
            unread.append(port)

    figures = [f"{checked_outputs} outputs and {checked_inputs} inputs traced "
               f"(ready inputs {', '.join(READY_INPUTS)} and clock and scan ports left out)"]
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
