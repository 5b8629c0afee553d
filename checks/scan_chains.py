#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Chain lengths for the scan shift testbench
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

CHAINS = 17
CORE_CHAINS = 16
SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description="Chain description from the layout flow")
    parser.add_argument("--chains", required=True, help="chain file that the flow writes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path = Path(args.chains)
    if not path.is_file():
        sys.exit(f"scan_chains: missing file {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError) as error:
        sys.exit(f"scan_chains: cannot read {path}: {error}")

    # The testbench trusts the lengths, so the description must agree with
    # itself: ports by index, the ring chain last, and one cell a stage.
    lines = []
    seen = set()
    for chain in chains:
        index = chain["index"]
        clock = "clk_core" if index < CORE_CHAINS else "clk_ring"
        problems = []
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            problems.append("ports do not match the index")
        if chain["clock"] != clock:
            problems.append(f"clock {chain['clock']}, expected {clock}")
        if chain["length"] != len(chain["cells"]) or chain["length"] == 0:
            problems.append(f"length {chain['length']} for {len(chain['cells'])} cells")

        # Spare flip-flops keep SI and SE tied low for a later ECO, so one
        # found in a chain would break the shift.
        spares = [cell for cell in chain["cells"] if cell.startswith(SPARE_PREFIX)]
        if spares:
            problems.append(f"{len(spares)} spare flip-flops in the chain, first {spares[0]}")
        if problems:
            sys.exit(f"scan_chains: chain {index}: " + ", ".join(problems))
        seen.add(index)
        lines.append(f"{index} {chain['length']}")
    if seen != set(range(CHAINS)):
        sys.exit(f"scan_chains: chains {sorted(set(range(CHAINS)) - seen)} are missing")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    lengths = [int(line.split()[1]) for line in lines]
    print(f"scan_chains: {len(lines)} chains of {min(lengths)} to {max(lengths)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
