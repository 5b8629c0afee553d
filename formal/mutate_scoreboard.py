#!/usr/bin/env python3
# ============================================================================
# mutate_scoreboard.py
# Writes a renamed scoreboard copy with one use-count mutation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

RESET_LINE = (122, "        use_count[s]   <= '0;")
COUNT_LINE = (126, "        use_count[s]   <= use_count[s] + 8'(open);")

# Sign-off mutants 98 and 109 each change one slot, as the draw names one
# bit of one multiplexer of the flattened design: 98 takes slot 10's reset
# condition as 0, and 109 sets bit 0 of every value that slot 13's count
# loads. The other three change every slot and are the readings of the
# earlier proofs.
MUTATIONS = {
    "signoff_98": [
        (RESET_LINE, "        use_count[s]   <= (s == 10) ? use_count[s] + 8'(open) : '0;"),
    ],
    "signoff_109": [
        (RESET_LINE, "        use_count[s]   <= 8'(s == 13);"),
        (COUNT_LINE, "        use_count[s]   <= (use_count[s] + 8'(open)) | 8'(s == 13);"),
    ],
    "use_count_unreset": [
        (RESET_LINE, "        use_count[s]   <= use_count[s] + 8'(open);"),
    ],
    "use_count_reset_odd": [
        (RESET_LINE, "        use_count[s]   <= 8'd1;"),
    ],
    "use_count_no_increment": [
        (COUNT_LINE, "        use_count[s]   <= use_count[s];"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="mutated scoreboard copy")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source", type=Path, help="rtl/plb_scoreboard.sv")
    parser.add_argument("target", type=Path, help="file to write")
    args = parser.parse_args()

    lines = args.source.read_text().split("\n")

    # Lines checked before they are replaced. The release 2.2 copy has four
    # more port lines above them, so a line is found by its text, which must
    # occur exactly once.
    for (number, original), replacement in MUTATIONS[args.mutation]:
        found = [index for index, line in enumerate(lines) if line == original]
        if len(found) != 1:
            sys.exit(f"mutate_scoreboard.py: {original.strip()!r} found {len(found)} times, expected once")
        index = found[0]
        lines[index] = replacement
        print(f"{args.mutation}: line {index + 1} (release 2.1 line {number}): {replacement.strip()}")

    # Module renamed so that both copies elaborate side by side
    text = "\n".join(lines)
    text, renamed = re.subn(r"^module plb_scoreboard$", "module plb_scoreboard_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit("mutate_scoreboard.py: module header plb_scoreboard not found")

    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text)


if __name__ == "__main__":
    main()
