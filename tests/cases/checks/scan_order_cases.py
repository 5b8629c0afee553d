#!/usr/bin/env python3
# ============================================================================
# scan_order_cases.py
# Bad scan chain files made from the flow's own
# ============================================================================

import argparse
import copy
import json
import re
import sys
from pathlib import Path

CHAINS = 17


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def write_case(folder, name, description, expected):
    if description is not None:
        (folder / f"{name}.json").write_text(json.dumps(description, indent=1) + "\n")
    (folder / f"{name}.expected").write_text("".join(line + "\n" for line in expected))


def main():
    parser = argparse.ArgumentParser(description="Bad chain files for the scan shift check")
    parser.add_argument("--chains", required=True, help="chain file that the flow wrote")
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--chain", type=int, default=3, help="chain whose two cells are swapped")
    parser.add_argument("--first", type=int, default=200, help="first swapped position")
    parser.add_argument("--second", type=int, default=1200, help="second swapped position")
    args = parser.parse_args()

    source = Path(args.chains)
    if not source.is_file():
        sys.exit(f"scan_order_cases: missing chain file {source}")
    description = json.loads(source.read_text())
    chains = {chain["index"]: chain for chain in description["chains"]}
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_order_cases: {source} does not hold chains 0 to {CHAINS - 1}")
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # ------------------------------------------------------------------ swapped
    # Two cells of one chain trade places in the list. The chain lengths
    # are unchanged, so only the order check can find it.
    swapped = copy.deepcopy(description)
    cells = next(chain for chain in swapped["chains"] if chain["index"] == args.chain)["cells"]
    if not 0 <= args.first < args.second < len(cells):
        sys.exit(f"scan_order_cases: chain {args.chain} has no positions {args.first} and {args.second}")
    cells[args.first], cells[args.second] = cells[args.second], cells[args.first]
    longest = max(len(chain["cells"]) for chain in description["chains"])
    write_case(folder, "swapped", swapped, [
        f"scan_shift: {CHAINS} chains, longest {longest}, 0 mismatches",
        f"scan_shift: chain {args.chain} position {args.first} {unescape(cells[args.first])} after ",
        f"scan_shift: chain {args.chain} position {args.second} {unescape(cells[args.second])} after ",
        f"scan_shift: chain {args.chain} order: 2 of {len(cells)} flip-flops off their listed position",
        "checks, 2 off their position",
        "scan_shift: FAIL",
    ])

    # ------------------------------------------------------------------ cannot run
    renamed = copy.deepcopy(description)
    first = renamed["chains"][0]
    first["cells"][0] += "_absent"
    write_case(folder, "renamed", renamed, [
        f"scan_chains: cannot run, 1 listed cells are not in the netlist, first {unescape(first['cells'][0])}"])

    sixteen = copy.deepcopy(description)
    sixteen["chains"] = [chain for chain in sixteen["chains"] if chain["index"] != CHAINS - 1]
    write_case(folder, "sixteen", sixteen, ["scan_chains: cannot run, ", f"holds {CHAINS - 1} chains, not {CHAINS}"])

    eighteen = copy.deepcopy(description)
    extra = copy.deepcopy(chains[CHAINS - 1])
    extra.update(index=CHAINS, scan_in=f"scan_in[{CHAINS}]", scan_out=f"scan_out[{CHAINS}]")
    eighteen["chains"].append(extra)
    write_case(folder, "eighteen", eighteen, ["scan_chains: cannot run, ", f"holds {CHAINS + 1} chains, not {CHAINS}"])

    (folder / "missing.json").unlink(missing_ok=True)
    write_case(folder, "missing", None, ["scan_chains: cannot run, missing order file"])

    print(f"scan_order_cases: chain {args.chain} positions {args.first} and {args.second} swapped, "
          f"{unescape(cells[args.first])} and {unescape(cells[args.second])}; "
          "renamed, sixteen, eighteen and missing order files written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
