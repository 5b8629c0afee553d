#!/usr/bin/env python3
# ============================================================================
# share_registers.py
# Shares the mutant's equal registers with the original's
# ============================================================================

import argparse
import json
import sys

ORIGINAL = "original."
MUTANT = "mutant."

# Registers that hold a use count or a copy of one stay on both sides.
# Each rule gives a name, the width of one element and the element's bits
# that stay separate; a burst keeps its copy in bits 8 to 1.
SEPARATE = [
    ("g_scoreboard.u_scoreboard.use_count", 8, range(0, 8)),
    ("u_inbound.cur", 38, range(1, 9)),
    ("u_inbound.p1", 38, range(1, 9)),
    ("u_inbound.cand", 38, range(1, 9)),
    ("u_inbound.entry", 38, range(1, 9)),
] + [(f"u_inbound.queue[{i}]", 38, range(1, 9)) for i in range(8)]

# The wrap flags of release 2.2 follow the count, so they stay separate too
WRAP_FLAGS = [
    ("u_inbound.cur_wrapped", 1, range(0, 1)),
    ("u_inbound.p1_wrapped", 1, range(0, 1)),
    ("u_inbound.cand_wrapped", 1, range(0, 1)),
    ("u_inbound.queue_wrapped", 1, range(0, 1)),
    ("u_inbound.entry_wrapped", 1, range(0, 1)),
]

REGISTER_TYPES = ("$dff", "$dffe")


def binary(value, width=32):
    return format(value, f"0{width}b")


def main():
    parser = argparse.ArgumentParser(description="speculative reduction of the use-count miter")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrap-flags", action="store_true", help="keep the wrap flags of release 2.2 apart")
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]
    netnames = module["netnames"]

    for name, cell in cells.items():
        if cell["type"].startswith("$mem"):
            sys.exit(f"share_registers.py: memory {name} left, map memories first")

    # Register bit to its flop and position
    flop_of = {}
    for name, cell in cells.items():
        if cell["type"] in REGISTER_TYPES:
            for index, bit in enumerate(cell["connections"]["Q"]):
                flop_of[bit] = (name, index)

    # Bits kept on both sides, whatever other names they carry
    kept = set()
    for local, width, field in SEPARATE + (WRAP_FLAGS if args.wrap_flags else []):
        for side in (ORIGINAL, MUTANT):
            if side + local not in netnames:
                sys.exit(f"share_registers.py: {side + local} not found")
            for index, bit in enumerate(netnames[side + local]["bits"]):
                if (index % width) in field:
                    if bit not in flop_of:
                        sys.exit(f"share_registers.py: {side + local}[{index}] is not a register bit")
                    kept.add(bit)

    # Other mutant register bits paired by name with the original's
    pairs = {}
    for net, entry in sorted(netnames.items()):
        if not net.startswith(MUTANT):
            continue
        partner = ORIGINAL + net[len(MUTANT):]
        if partner not in netnames:
            sys.exit(f"share_registers.py: {net} has no partner {partner}")
        for index, (mutant_bit, original_bit) in enumerate(zip(entry["bits"], netnames[partner]["bits"])):
            if mutant_bit not in flop_of or mutant_bit in kept or mutant_bit in pairs:
                continue
            if original_bit not in flop_of or original_bit in kept:
                sys.exit(f"share_registers.py: {partner}[{index}] does not match {net}[{index}]")
            if flop_of[original_bit][1] != flop_of[mutant_bit][1]:
                sys.exit(f"share_registers.py: {net}[{index}] sits at another position than its partner")
            pairs[mutant_bit] = (original_bit, net, index)
    separate = len(kept) // 2

    named_mutant = {bit for net, entry in netnames.items() if net.startswith(MUTANT) for bit in entry["bits"]}
    mutant_bits = [bit for bit in flop_of if bit in named_mutant and bit not in pairs and bit not in kept]
    if mutant_bits:
        sys.exit(f"share_registers.py: {len(mutant_bits)} mutant register bits neither shared nor kept")
    print(f"share_registers.py: {len(pairs)} bits shared, {separate} kept on both sides")

    next_id = 2 + max(bit for entry in netnames.values() for bit in entry["bits"] if isinstance(bit, int))
    next_id = max(next_id, 2 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                                   for bit in bits if isinstance(bit, int)))

    def new_bit():
        nonlocal next_id
        next_id += 1
        return next_id - 1

    def add_cell(name, kind, parameters, directions, connections):
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    # Next value of a register bit, read from the shared present value
    def next_value(flop_name, index, present):
        cell = cells[flop_name]
        data = cell["connections"]["D"][index]
        if cell["type"] == "$dff":
            return data
        enable = cell["connections"]["EN"][0]
        result = new_bit()
        add_cell(f"$share${flop_name}${index}$next", "$mux", {"WIDTH": binary(1)},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"},
                 {"A": [present], "B": [data], "S": [enable], "Y": [result]})
        return result

    # One assertion for each register name that the two sides share
    groups = {}
    for mutant_bit, (original_bit, net, index) in pairs.items():
        groups.setdefault(net, []).append((mutant_bit, original_bit, index))

    for net, bits in sorted(groups.items()):
        original_next = []
        mutant_next = []
        for mutant_bit, original_bit, index in bits:
            original_next.append(next_value(*flop_of[original_bit], original_bit))
            mutant_next.append(next_value(*flop_of[mutant_bit], original_bit))
        same = new_bit()
        width = len(bits)
        add_cell(f"$share${net}$same", "$eq",
                 {"A_SIGNED": binary(0), "A_WIDTH": binary(width), "B_SIGNED": binary(0),
                  "B_WIDTH": binary(width), "Y_WIDTH": binary(1)},
                 {"A": "input", "B": "input", "Y": "output"},
                 {"A": original_next, "B": mutant_next, "Y": [same]})
        label = "next_same." + net[len(MUTANT):]
        cells[label] = {"hide_name": 0, "type": "$assert", "parameters": {},
                        "attributes": {"src": f"share_registers.py:{net}"},
                        "port_directions": {"A": "input", "EN": "input"},
                        "connections": {"A": [same], "EN": ["1"]}}

    # Every reader of a shared mutant bit reads the original's
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            cell["connections"][port] = [pairs[bit][0] if bit in pairs else bit for bit in bits]

    json.dump(design, open(args.target, "w"), indent=1)


if __name__ == "__main__":
    main()
