#!/usr/bin/env python3
# ============================================================================
# check_constraints.py
# Fails a layout log on unmatched or missing constraints
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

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


def check_log(path):
    faults = []
    checked = False
    lines = path.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        if SETUP_HEADER.match(line):
            checked = True
        setup = SETUP_WARNING.match(line)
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
    args = parser.parse_args()

    faults = []
    for path in args.logs:
        if not path.is_file():
            faults.append(f"{path}: log not found")
            continue
        faults.extend(check_log(path))

    for fault in faults:
        print(f"check_constraints: {fault}")
    if faults:
        sys.exit(f"check_constraints: FAIL, {len(faults)} findings in {len(args.logs)} logs")
    print(f"check_constraints: PASS, {len(args.logs)} logs")


if __name__ == "__main__":
    main()
