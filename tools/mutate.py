#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Copies the RTL with one named mutation applied
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

# Each mutation replaces whole source lines, each of which must read exactly
# as given, so that a change to the RTL stops the job instead of mutating the
# wrong statement. A mutation of one line gives its line number, original and
# replacement directly, and one of several lines a tuple of such triples.
MUTATIONS = {
    "use_count_unreset": (
        "plb_scoreboard.sv", 122,
        "        use_count[s]   <= '0;",
        "        use_count[s]   <= use_count[s] + 8'(open);",
    ),
    "use_count_reset_odd": (
        "plb_scoreboard.sv", 122,
        "        use_count[s]   <= '0;",
        "        use_count[s]   <= 8'd1;",
    ),
    "use_count_no_increment": (
        "plb_scoreboard.sv", 126,
        "        use_count[s]   <= use_count[s] + 8'(open);",
        "        use_count[s]   <= use_count[s];",
    ),
    "release_mask_bit5_set": (
        "plb_intake.sv", 302,
        "      release_pending <= release_request & ~(slot_grant ? (16'd1 << release_slot) : 16'd0);",
        "      release_pending <= release_request & ~(slot_grant ? ((16'd1 << release_slot) | 16'h0020) : 16'd0);",
    ),
    "use_count_bit0_set": (
        "plb_scoreboard.sv", (
            (122,
             "        use_count[s]   <= '0;",
             "        use_count[s]   <= 8'(s == 13);"),
            (126,
             "        use_count[s]   <= use_count[s] + 8'(open);",
             "        use_count[s]   <= (use_count[s] + 8'(open)) | 8'(s == 13);"),
        ),
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("target", type=Path, help="folder for the mutated copy")
    parser.add_argument("sources", type=Path, nargs="+", help="original sources to copy")
    args = parser.parse_args()

    file_name, *edits = MUTATIONS[args.mutation]
    if isinstance(edits[0], int):
        edits = [edits]
    else:
        edits = edits[0]

    # Fresh copy of every source
    if args.target.exists():
        shutil.rmtree(args.target)
    args.target.mkdir(parents=True)
    for source in args.sources:
        shutil.copy2(source, args.target / source.name)

    # Lines replaced
    path = args.target / file_name
    lines = path.read_text().split("\n")
    for line_number, original, replacement in edits:
        found = lines[line_number - 1]
        if found != original:
            sys.exit(f"mutate.py: {file_name}:{line_number} reads {found!r}, expected {original!r}")
        lines[line_number - 1] = replacement
        print(f"{args.mutation}: {file_name}:{line_number}")
        print(f"  - {original.strip()}")
        print(f"  + {replacement.strip()}")
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
