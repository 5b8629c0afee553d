#!/usr/bin/env python3
# ============================================================================
# planned_size.py
# Planned placed-cell count per unit, from netlist and layout
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from layout_data import CheckError, read_def, read_lef, read_verilog

NAME = "planned_size"
ROOT = Path(__file__).resolve().parents[1]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_STAGE = re.compile(r"^(BUF|INV|CKINV|ICG)")
RESET_SYNC = "plb_reset_sync"

# Synthesis reads these, so their last commit is the commit of the netlist.
NETLIST_SOURCES = ["rtl", "tools/synth.tcl", "constraints/oxbow_plb_func.sdc"]


# ------------------------------------------------------------------ units
def top_units(top_rtl):
    """Unit instances of the top module, in source order, with their modules."""
    text = Path(top_rtl).read_text()
    pattern = re.compile(r"\b(plb_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(")
    units = [(instance, module) for module, instance in pattern.findall(text)]
    if not units:
        raise CheckError(f"{top_rtl} instantiates no plb_ unit")
    return units


def walk_contexts(cells):
    """Context count, read from the width of the walker's busy flags."""
    bits = {match.group(1) for name in cells
            for match in [re.match(r"u_walker\.ctx_busy\[(\d+)\]", name)] if match}
    if not bits:
        raise CheckError("no u_walker.ctx_busy register in the netlist")
    return len(bits)


# ------------------------------------------------------------------ sources
def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def netlist_commit(snapshot):
    """Last commit of the synthesis inputs, once the snapshot matches rtl/."""
    if git("status", "--porcelain", "--", *NETLIST_SOURCES):
        raise CheckError("the synthesis inputs have uncommitted changes")
    snapshot = Path(snapshot)
    sources = sorted((ROOT / "rtl").glob("*.sv"))
    for source in sources:
        copy = snapshot / source.name
        if not copy.is_file() or copy.read_bytes() != source.read_bytes():
            raise CheckError(f"the netlist was not synthesized from the checked-out {source.name}")
    return git("log", "-1", "--format=%h", "--", *NETLIST_SOURCES)


# ------------------------------------------------------------------ netlist
def attribute(netlist, library, unit_of_prefix):
    """Unit of every standard cell of the synthesized netlist."""
    direction = {}

    def is_output(inst, pin):
        if inst == "PIN":
            return netlist.ports.get(pin) == "INPUT"
        master = netlist.cells[inst]
        key = (master, pin)
        if key not in direction:
            pins = library.macro(master).pins
            entry = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
            if entry is None:
                raise CheckError(f"pin {pin} of {master} is not in its LEF")
            direction[key] = entry["direction"] == "OUTPUT"
        return direction[key]

    unit = {}
    for inst, master in netlist.cells.items():
        if library.macro(master).is_block:
            continue
        if inst.startswith("u_"):
            prefix = inst.split(".")[0]
            if prefix not in unit_of_prefix:
                raise CheckError(f"{inst} belongs to no unit of the top module")
            unit[inst] = unit_of_prefix[prefix]

    sinks = {}
    drivers = {}
    for net, terminals in netlist.net_terminals.items():
        sources = [inst for inst, pin in terminals if is_output(inst, pin)]
        loads = [inst for inst, pin in terminals if not is_output(inst, pin)]
        for source in sources:
            sinks.setdefault(source, []).extend(loads)
        for load in loads:
            drivers.setdefault(load, []).extend(sources)

    def endpoint(inst):
        """Unit of a register, macro or clock gate, or None for logic."""
        if inst == "PIN" or inst.startswith("assign:"):
            return None
        if inst in unit:
            return unit[inst]
        prefix = inst.split(".")[0]
        return unit_of_prefix.get(prefix) if inst.startswith("u_") else None

    logic = [inst for inst, master in netlist.cells.items()
             if inst not in unit and not library.macro(master).is_block]
    logic_set = set(logic)

    # Loads first: a cell is labelled after every cell that it drives.
    order = topological(logic, lambda inst: [s for s in sinks.get(inst, []) if s in logic_set])
    cone = {}
    label = {}
    order_of_unit = {name: index for index, name in enumerate(dict.fromkeys(unit_of_prefix.values()))}
    for inst in reversed(order):
        reached = set()
        votes = Counter()
        for load in sinks.get(inst, []):
            owner = endpoint(load)
            if owner is not None:
                reached.add(owner)
                votes[owner] += 1
            elif load in logic_set:
                reached |= cone[load]
                if label.get(load):
                    votes[label[load]] += 1
        cone[inst] = reached
        if votes:
            label[inst] = min(votes, key=lambda name: (-votes[name], order_of_unit[name]))

    # A cell that reaches no register takes the unit of its drivers.
    for inst in order:
        if inst in label:
            continue
        votes = Counter()
        for source in drivers.get(inst, []):
            owner = endpoint(source) if source not in logic_set else label.get(source)
            if owner is not None:
                votes[owner] += 1
        if votes:
            label[inst] = min(votes, key=lambda name: (-votes[name], order_of_unit[name]))

    rows = {}
    for inst, owner in unit.items():
        row = rows.setdefault(owner, Counter())
        row["registers" if SEQUENTIAL.match(netlist.cells[inst]) else "logic"] += 1
    for inst in logic:
        owner = label.get(inst, "top level")
        row = rows.setdefault(owner, Counter())
        row["logic"] += 1
        if len(cone[inst]) > 1:
            row["shared"] += 1
    return rows, set(unit) | logic_set


def topological(nodes, successors):
    """Nodes with every successor after its predecessor."""
    incoming = Counter()
    for node in nodes:
        for after in successors(node):
            incoming[after] += 1
    ready = [node for node in nodes if incoming[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for after in successors(node):
            incoming[after] -= 1
            if incoming[after] == 0:
                ready.append(after)
    if len(order) != len(nodes):
        raise CheckError(f"{len(nodes) - len(order)} logic cells lie on a combinational loop")
    return order


# ------------------------------------------------------------------ layout
def layout_lines(design, library, netlist_cells):
    """Cells that the layout added or removed, by cause."""
    placed = {}
    for component in design.components.values():
        macro = library.macro(component.master)
        if not (macro.is_block or macro.is_physical):
            placed[component.name.replace("\\", "")] = component.master
    added = {name for name in placed if name not in netlist_cells}
    removed = len(netlist_cells - set(placed))

    loads = {}
    output_net = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            inst = inst.replace("\\", "")
            if inst not in placed:
                continue
            kind = library.macro(placed[inst]).pins.get(pin, {}).get("direction")
            if kind == "INPUT":
                loads.setdefault(net, []).append((inst, pin))
            elif kind == "OUTPUT":
                output_net.setdefault(inst, []).append(net)

    def tree(port, through):
        """Cells reached from a port through buffers and inverters."""
        pin = design.pins.get(port)
        if pin is None:
            raise CheckError(f"the DEF has no port {port}")
        reached = set()
        frontier = [pin.net]
        while frontier:
            net = frontier.pop()
            for inst, _ in loads.get(net, []):
                if inst in reached or not through.match(placed[inst]):
                    continue
                reached.add(inst)
                frontier.extend(output_net.get(inst, []))
        return reached

    clock = tree("clk_core", CLOCK_STAGE) | tree("clk_ring", CLOCK_STAGE)
    scan = tree("scan_en", BUFFER) | {name for name in added if name.endswith("_scan_inv")}

    def ends_on_scan_in(inst):
        """True when a chain of hold buffers ends only on scan-in pins."""
        frontier = [inst]
        seen = set()
        ends = []
        while frontier:
            cell = frontier.pop()
            for net in output_net.get(cell, []):
                for load, pin in loads.get(net, []):
                    if load.startswith("hold") and load in added and load not in seen:
                        seen.add(load)
                        frontier.append(load)
                    else:
                        ends.append(pin)
        return bool(ends) and all(pin == "SI" for pin in ends)

    # The hold repair names its buffers hold*, and nothing else tells them
    # from the buffers of the setup and slew repair.
    lines = Counter()
    for name in added:
        if name.startswith("hold"):
            lines["hold_scan" if ends_on_scan_in(name) else "hold"] += 1
        elif name in clock:
            lines["tree"] += 1
        elif name in scan:
            lines["scan"] += 1
        else:
            lines["repair"] += 1
    lines["removed"] = -removed
    return lines, len(placed)


# ------------------------------------------------------------------ output
def table(rows, text_columns):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [row[c].ljust(widths[c]) if c < text_columns else row[c].rjust(widths[c])
                 for c in range(len(row))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,}" if value else ""


def write(path, facts, unit_rows, layout, units):
    rows = [("Unit", "Module", "Registers", "Logic", "Shared", "Total")]
    netlist_total = 0
    for instance, module in units:
        if module == RESET_SYNC:
            continue
        counts = unit_rows.get(instance, Counter())
        total = counts["registers"] + counts["logic"]
        netlist_total += total
        rows.append((instance, module, number(counts["registers"]), number(counts["logic"]),
                     number(counts["shared"]), number(total)))
    resets = [instance for instance, module in units if module == RESET_SYNC]
    counts = unit_rows.get("reset", Counter())
    if resets:
        total = counts["registers"] + counts["logic"]
        netlist_total += total
        rows.append((f"{len(resets)} reset synchronizers", RESET_SYNC, number(counts["registers"]),
                     number(counts["logic"]), number(counts["shared"]), number(total)))
    counts = unit_rows.get("top level", Counter())
    if counts:
        netlist_total += counts["logic"]
        rows.append(("Top level", "oxbow_plb", "", number(counts["logic"]), "", number(counts["logic"])))
    rows.append(("Synthesized netlist", "", "", "", "", number(netlist_total)))
    layout_rows = [
        ("Scan-enable tree and scan inverters", "scan"),
        ("Clock tree", "tree"),
        ("Hold buffers on scan-in paths", "hold_scan"),
        ("Hold buffers on functional paths", "hold"),
        ("Other repair buffers and tie cells", "repair"),
    ]
    for title, key in layout_rows:
        rows.append((title, "", "", "", "", number(layout[key])))
    rows.append(("Netlist cells removed in layout", "", "", "", "", f"{layout['removed']:,}"))
    planned = netlist_total + sum(layout.values())
    rows.append(("Planned size", "", "", "", "", f"{planned:,}"))

    if planned != facts["placed"]:
        raise CheckError(f"the lines sum to {planned}, but the DEF places {facts['placed']} cells")

    text = [
        ".. Generated by checks/planned_size.py (make planned-size). Do not edit.",
        "",
        f"The planned size is generated by ``checks/planned_size.py`` from the synthesized netlist of "
        f"commit {facts['commit']} at ``WALK_CONTEXTS`` = {facts['contexts']} and from the layout of run "
        f"{facts['run']} after the clock tree and its repair ({facts['def']}).",
        "Registers keep the name of their unit in the flat netlist.",
        "A logic cell whose fan-out cone ends only in registers, clock gates or macros of one unit is "
        "counted with that unit.",
        "A cell whose cone ends in several units (column Shared) is counted with the unit of most of its "
        "direct loads, and a cell that reaches no register is counted with the unit of most of its drivers.",
        "The layout lines count the cells of the DEF that the netlist does not hold, by their place in "
        "the scan-enable or clock network or by the hold repair that inserted them.",
        "Macros and tap, fill and decap cells are not counted.",
        "The counts are given in the following table.",
        "",
        *table(rows, 2),
        "",
    ]
    Path(path).write_text("\n".join(text))
    return planned


def main():
    parser = argparse.ArgumentParser(description="Planned placed-cell count per unit")
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--snapshot", help="copy of rtl/ that synthesis read (default: rtl/ beside the netlist)")
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the clock tree")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-rtl", default=str(ROOT / "rtl" / "oxbow_plb.sv"))
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        units = top_units(args.top_rtl)
        unit_of_prefix = {instance: ("reset" if module == RESET_SYNC else instance) for instance, module in units}
        commit = netlist_commit(args.snapshot or Path(args.netlist).parent / "rtl")

        netlist = read_verilog(args.netlist)
        unit_rows, netlist_cells = attribute(netlist, library, unit_of_prefix)
        design = read_def(args.def_file, sections=("COMPONENTS", "PINS", "NETS"))
        layout, placed = layout_lines(design, library, netlist_cells)
        if layout["tree"] == 0:
            raise CheckError(f"{args.def_file} holds no clock tree buffer, so it is not a layout after the tree")

        facts = {
            "commit": commit,
            "contexts": walk_contexts(netlist.cells),
            "run": args.run,
            "def": Path(args.def_file).name,
            "placed": placed,
        }
        planned = write(args.out, facts, unit_rows, layout, units)
    except CheckError as error:
        print(f"{NAME}: cannot run: {error}")
        return 1
    print(f"{NAME}: {planned:,} placed cells planned, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
