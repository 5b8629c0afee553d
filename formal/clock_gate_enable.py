#!/usr/bin/env python3
# ============================================================================
# clock_gate_enable.py
# Turns flops behind clock-gate cells into enabled flops
# ============================================================================

import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"


def binary(value, width=32):
    return format(value, f"0{width}b")


def main():
    parser = argparse.ArgumentParser(description="clock gates to flop enables in a JSON netlist")
    parser.add_argument("source", help="flattened JSON netlist with the gate cell as a black box")
    parser.add_argument("target", help="JSON netlist to write")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]

    # Gates by the bit of their gated clock
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL:
            connections = cell["connections"]
            gates[connections["GCLK"][0]] = (name, connections["CLK"][0], connections["ENA"][0], connections["SE"][0])
    if not gates:
        sys.exit("clock_gate_enable.py: no clock-gate cell found")

    # Every reader of a gated clock must be the clock pin of a rising-edge flop
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if not any(bit in gates for bit in bits):
                continue
            if cell["type"] == GATE_CELL and port == "GCLK":
                continue
            if cell["type"] != "$dff" or port != "CLK" or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                sys.exit(f"clock_gate_enable.py: gated clock read by {cell['type']} {name} on {port}")
    for port_name, port in module["ports"].items():
        if any(bit in gates for bit in port["bits"]):
            sys.exit(f"clock_gate_enable.py: gated clock leaves on port {port_name}")

    next_bit = 2 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))
    next_bit = max(next_bit, 2 + max(bit for entry in module["netnames"].values()
                                     for bit in entry["bits"] if isinstance(bit, int)))

    # One OR of ENA and SE for each gate, as the cell's latch passes either
    enables = {}
    for gated, (name, clock, enable, test_enable) in gates.items():
        enables[gated] = next_bit
        cells[f"{name}$enable_or"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [test_enable], "Y": [next_bit]},
        }
        module["netnames"][f"{name}$enable"] = {"hide_name": 1, "bits": [next_bit], "attributes": {}}
        next_bit += 1

    # Flops move to the free clock with the gate's enable
    moved = 0
    for name, cell in list(cells.items()):
        if cell["type"] == "$dff" and cell["connections"]["CLK"][0] in gates:
            gated = cell["connections"]["CLK"][0]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [gates[gated][1]]
            cell["connections"]["EN"] = [enables[gated]]
            moved += 1

    for gated, (name, clock, enable, test_enable) in gates.items():
        del cells[name]
    design["modules"].pop(GATE_CELL, None)

    json.dump(design, open(args.target, "w"), indent=1)
    print(f"clock_gate_enable.py: {len(gates)} gates, {moved} flops moved to enables")


if __name__ == "__main__":
    main()
