#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Chain lengths and cell order for the scan shift testbench
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 17
CORE_CHAINS = 16
SPARE_PREFIX = "spare_"
SCAN_CELL = "SDFH"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------ inputs
def read_order(path):
    if not path.is_file():
        raise CannotRun(f"missing order file {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not isinstance(chains, list) or not all(isinstance(chain, dict) and isinstance(chain.get("index"), int) and
                                               isinstance(chain.get("cells"), list) for chain in chains):
        raise CannotRun(f"{path} has a chain without an index or a cell list")
    if len(chains) != CHAINS:
        raise CannotRun(f"{path} holds {len(chains)} chains, not {CHAINS}")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(CHAINS)):
        raise CannotRun(f"{path} has chain indices {indices}, not 0 to {CHAINS - 1} once each")
    return sorted(chains, key=lambda chain: chain["index"])


def netlist_cells(path):
    """Instance name (unescaped) to cell name, for every instance of the netlist."""
    if not path.is_file():
        raise CannotRun(f"missing netlist {path}")
    cells = {}
    with path.open(errors="replace") as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise CannotRun(f"no instances read from {path}")
    return cells


# The layout database escapes the brackets of a name, and the netlist writes
# such a name as an escaped identifier instead.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


# ------------------------------------------------------------------ rules
def chain_problems(chain):
    index = chain["index"]
    clock = "clk_core" if index < CORE_CHAINS else "clk_ring"
    problems = []
    if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
        problems.append("ports do not match the index")
    if chain.get("clock") != clock:
        problems.append(f"clock {chain.get('clock')}, expected {clock}")
    if chain.get("length") != len(chain["cells"]) or not chain["cells"]:
        problems.append(f"length {chain.get('length')} for {len(chain['cells'])} cells")

    # Spare flip-flops keep SI and SE tied low for a later ECO, so one
    # found in a chain would break the shift.
    spares = [cell for cell in chain["cells"] if cell.startswith(SPARE_PREFIX)]
    if spares:
        problems.append(f"{len(spares)} spare flip-flops in the chain, first {spares[0]}")
    return problems


def netlist_problems(chains, cells):
    listed = [unescape(cell) for chain in chains for cell in chain["cells"]]
    unknown = [name for name in listed if name not in cells]
    if unknown:
        raise CannotRun(f"{len(unknown)} listed cells are not in the netlist, first {unknown[0]}")
    other = [name for name in listed if not cells[name].startswith(SCAN_CELL)]
    if other:
        raise CannotRun(f"{len(other)} listed cells are not scan flip-flops, first {other[0]} ({cells[other[0]]})")

    problems = []
    seen = set()
    repeated = [name for name in listed if name in seen or seen.add(name)]
    if repeated:
        problems.append(f"{len(repeated)} cells are listed twice, first {repeated[0]}")
    return problems


# ------------------------------------------------------------------ outputs
def write_lengths(path, chains):
    path.write_text("".join(f"{chain['index']} {len(chain['cells'])}\n" for chain in chains))


def write_order(path, chains):
    lines = []
    for chain in chains:
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"{chain['index']} {position} {unescape(cell)}\n")
    path.write_text("".join(lines))


# The testbench reads every listed flip-flop's QN through this module, in
# chain order, so the state vector's bit offset[chain] + position belongs to
# that chain position.
def write_probe(path, chains, scope, source):
    names = [unescape(cell) for chain in chains for cell in chain["cells"]]
    lines = [
        "// " + "=" * 76,
        f"// {path.name}",
        "// Listed scan flip-flop outputs in chain order",
        "// " + "=" * 76,
        "",
        f"// Generated by checks/scan_chains.py from {source}.",
        "",
        "module scan_order_cells;",
        "",
        f"  localparam int CELLS = {len(names)};",
        "",
        "  wire [CELLS-1:0] state;",
        "",
    ]
    for bit, name in enumerate(names):
        lines.append(f"  assign state[{bit}] = {scope}.{verilog_name(name)}.QN;")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Chain description from the layout flow")
    parser.add_argument("--chains", required=True, help="chain file that the flow writes")
    parser.add_argument("--out", required=True, help="chain lengths, one line a chain")
    parser.add_argument("--netlist", help="netlist that holds the chains")
    parser.add_argument("--order-out", help="every listed cell with its chain and position")
    parser.add_argument("--probe-out", help="module that reads every listed cell in order")
    parser.add_argument("--scope", default="scan_shift_tb.u_dut", help="instance path of the netlist's top")
    args = parser.parse_args()
    if (args.order_out or args.probe_out) and not args.netlist:
        parser.error("--order-out and --probe-out need --netlist")

    try:
        chains = read_order(Path(args.chains))
        for chain in chains:
            problems = chain_problems(chain)
            if problems:
                print(f"scan_chains: FAIL chain {chain['index']}: " + ", ".join(problems))
                return 1
        if args.netlist:
            problems = netlist_problems(chains, netlist_cells(Path(args.netlist)))
            if problems:
                for problem in problems:
                    print(f"scan_chains: FAIL {problem}")
                return 1
    except CannotRun as error:
        print(f"scan_chains: cannot run, {error}")
        return 1

    # ------------------------------------------------------------------ write
    for output in (args.out, args.order_out, args.probe_out):
        if output:
            Path(output).parent.mkdir(parents=True, exist_ok=True)
    write_lengths(Path(args.out), chains)
    if args.order_out:
        write_order(Path(args.order_out), chains)
    if args.probe_out:
        write_probe(Path(args.probe_out), chains, args.scope, Path(args.chains).resolve())
    lengths = [len(chain["cells"]) for chain in chains]
    print(f"scan_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells, {sum(lengths)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
