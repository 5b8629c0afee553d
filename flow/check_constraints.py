#!/usr/bin/env python3
# ============================================================================
# check_constraints.py
# Fails a layout log on unmatched or missing constraints
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# The spare flip-flops have their clock pins tied, so check_setup reports
# them as unclocked. Exactly that count of unclocked pins is accepted.
#
# A stage log counts as checked only if it prints a header that ends in
# "check_setup" (the stock floorplan step prints "Floorplan check_setup"),
# because a clean check_setup prints nothing at all.
SETUP_HEADER = re.compile(r"^\S.*\bcheck_setup\s*$")

SETUP_WARNING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.?\s*$")

UNMATCHED = re.compile(
    r"^(?:\[WARNING STA-\d+\]|Warning \d+:)\s*(?:\S+ line \d+, )?"
    r"(?P<text>(?:port|pin|instance|cell|net|clock|library|lib cell) '[^']*' not found"
    r"|no valid objects specified for .*"
    r"|\S+ does nothing: .*)")


def spare_flops(plan, module):
    """Spare flip-flops of the plan, whose clock pins are tied by design."""
    rows = [line.split() for line in Path(module).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    modules = [line for line in Path(plan).read_text().splitlines() if line.strip() and not line.startswith("#")]
    flops = sum(1 for row in rows if row[1].startswith("SDFH"))
    if not rows or not modules:
        sys.exit(f"check_constraints: FAIL, no spare module in {module} or no module in {plan}")
    return flops * len(modules)


def check_log(path, tied_clocks):
    faults = []
    checked = False
    lines = path.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        if SETUP_HEADER.match(line):
            checked = True
        setup = SETUP_WARNING.match(line)
        if setup and setup.group(2) == "unclocked register/latch pins" and int(setup.group(1)) == tied_clocks:
            continue
        if setup:
            names = []
            for follow in lines[number:number + 5]:
                if not follow.startswith("  "):
                    break
                names.append(follow.strip())
            shown = f" ({', '.join(names)}{', ...' if len(names) == 5 else ''})" if names else ""
            faults.append(f"{path.name}:{number}: {setup.group(1)} {setup.group(2)}{shown}")
        unmatched = UNMATCHED.match(line)
        if unmatched:
            faults.append(f"{path.name}:{number}: {unmatched.group('text')}")
    if not checked:
        faults.append(f"{path.name}: no check_setup header, so the constraints were not checked")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Constraint lint of layout stage logs")
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--spare-plan", required=True, help="spare modules, whose flip-flops have tied clocks")
    parser.add_argument("--spare-module", required=True)
    args = parser.parse_args()
    tied_clocks = spare_flops(args.spare_plan, args.spare_module)

    faults = []
    for path in args.logs:
        if not path.is_file():
            faults.append(f"{path}: log not found")
            continue
        faults.extend(check_log(path, tied_clocks))

    for fault in faults:
        print(f"check_constraints: {fault}")
    if faults:
        sys.exit(f"check_constraints: FAIL, {len(faults)} findings in {len(args.logs)} logs")
    print(f"check_constraints: PASS, {len(args.logs)} logs")


if __name__ == "__main__":
    main()
