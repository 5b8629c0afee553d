#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Worst setup paths grouped by class
# ============================================================================
"""Group the paths of paths_report.tcl by class and give each class's count,
worst slack, deepest logic and worst clock offset (launch minus capture)."""

import argparse
import csv
import sys

UNIT_CLASSES = (
    ("scoreboard", ("u_scoreboard.", "u_inbound.")),
    ("walker", ("u_walker.", "u_walk_cache.", "u_intake.")),
    ("leaf and list formatter", ("u_leaf.", "u_formatter.", "u_list_mem.")),
    ("registers and ring", ("u_regs.", "u_ring_node.")),
)


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if end.endswith("/SI") or end.endswith("/SE"):
        return "scan"
    if end.endswith("/ENA"):
        return "clock-gate enables"
    if "/" not in start or "/" not in end:
        return "port paths"
    if row["start_cell"].startswith("fakeram"):
        return "macro reads"
    for name, prefixes in UNIT_CLASSES:
        if end.startswith(prefixes):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="TSV of paths_report.tcl")
    parser.add_argument("--count", type=int, default=200, help="worst paths taken over all groups")
    parser.add_argument("--rows", action="store_true", help="also print each path with its class")
    args = parser.parse_args()

    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("path_classes: FAIL no paths read")
    try:
        rows.sort(key=lambda row: float(row["slack_ps"]))
    except (KeyError, ValueError) as error:
        sys.exit(f"path_classes: FAIL unparsed slack: {error}")
    worst = [row for row in rows if row["class_only"] == "0"][:args.count]
    seen = {(row["startpoint"], row["endpoint"]) for row in worst}
    extra = [row for row in rows if row["class_only"] == "1" and (row["startpoint"], row["endpoint"]) not in seen]
    rows = worst + extra

    classes = {}
    for row in rows:
        try:
            slack = float(row["slack_ps"])
            logic = int(row["logic_cells"])
            cells = int(row["cells"])
            offset = float(row["launch_ps"]) - float(row["capture_ps"])
        except (KeyError, ValueError) as error:
            sys.exit(f"path_classes: FAIL unparsed row {row}: {error}")
        name = classify(row)
        entry = classes.setdefault(name, {"count": 0, "slack": None, "logic": 0, "cells": 0,
                                          "offset": None, "worst": ""})
        entry["count"] += 1
        if entry["slack"] is None or slack < entry["slack"]:
            entry["slack"] = slack
            entry["worst"] = f'{row["startpoint"]} -> {row["endpoint"]}'
            entry["offset"] = offset
        entry["logic"] = max(entry["logic"], logic)
        entry["cells"] = max(entry["cells"], cells)
        if args.rows:
            print(f'{name}\t{slack:.1f}\t{cells}\t{logic}\t{offset:.1f}\t{row["startpoint"]}\t{row["endpoint"]}')

    print(f"{'Class':26} {'Paths':>5} {'Worst ps':>9} {'Cells':>5} {'Logic':>5} {'Offset ps':>9}  Worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["slack"]):
        print(f"{name:26} {entry['count']:5d} {entry['slack']:9.1f} {entry['cells']:5d} {entry['logic']:5d} "
              f"{entry['offset']:9.1f}  {entry['worst']}")
    print(f"path_classes: {len(worst)} worst paths and {len(extra)} more from the macros, ports and clock-gate "
          f"enables, in {len(classes)} classes")


if __name__ == "__main__":
    main()
