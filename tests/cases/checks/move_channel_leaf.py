#!/usr/bin/env python3
# ============================================================================
# move_channel_leaf.py
# Bad layout: one channel leaf buffer moved away
# ============================================================================

import re
import sys

MOVE_UM = 60.0


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    group = re.search(r"^\s*- (lane_\d+_channel) (.*?);", text[text.index("\nGROUPS "):], re.S | re.M)
    if not group:
        sys.exit("move_channel_leaf: no channel group in the DEF")
    members = set(group.group(2).split())
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    nets = text[text.index("\nNETS "):]
    leaf = None
    for match in re.finditer(r"^\s*- \S+ (.*?);", nets, re.S | re.M):
        terminals = re.findall(r"\( (\S+) (\S+) \)", match.group(1))
        if any(pin == "CLK" and name in members for name, pin in terminals):
            drivers = [name for name, pin in terminals if pin == "Y"]
            if drivers:
                leaf = drivers[0]
                break
    if leaf is None:
        sys.exit(f"move_channel_leaf: no leaf buffer of {group.group(1)} found")

    pattern = re.compile(r"^(\s*- " + re.escape(leaf) + r" \S+ .*?(?:PLACED|FIXED) \( -?\d+ )(-?\d+)", re.M)
    moved, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + int(MOVE_UM * units)), text, count=1)
    if count != 1:
        sys.exit(f"move_channel_leaf: {leaf} has no placed component line")
    open(target, "w").write(moved)
    print(f"move_channel_leaf: {leaf} of {group.group(1)} moved {MOVE_UM:.0f} um north")


if __name__ == "__main__":
    main()
