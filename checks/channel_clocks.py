#!/usr/bin/env python3
# ============================================================================
# channel_clocks.py
# Leaf buffers of the list-row channel registers
# ============================================================================

import argparse
import re

from layout_data import CheckError, finish, open_text, read_def, run

NAME = "channel_clocks"
CHANNEL = re.compile(r"lane_\d+_channel$")
REGISTER = re.compile(r"^SDFH")


def read_regions_and_groups(path):
    """Bounding box of each channel region and the members of each group."""
    regions = {}
    groups = {}
    section = None
    text = []
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("REGIONS ") or stripped.startswith("GROUPS "):
                section = stripped.split()[0]
                continue
            if section and stripped.startswith("END " + section):
                section = None
                continue
            if not section:
                continue
            text.append(stripped)
            if ";" not in stripped:
                continue
            words = " ".join(text).replace(";", " ").split()
            text = []
            if len(words) < 2 or words[0] != "-":
                continue
            if section == "REGIONS":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                regions[words[1]] = (min(xs), min(ys), max(xs), max(ys))
            else:
                groups[words[1]] = [w for w in words[2:] if w != "+" and not w.startswith("REGION")
                                    and w not in regions]
    return regions, groups


def check(args):
    regions, groups = read_regions_and_groups(args.def_file)
    channels = sorted(name for name in regions if CHANNEL.match(name))
    if not channels:
        raise CheckError(f"{args.def_file} has no lane channel region")
    design = read_def(args.def_file, sections=("COMPONENTS", "NETS"))

    clock_net = {}
    drivers = {}
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            if pin == "CLK":
                clock_net[component] = net
            elif pin == "Y" and component in design.components:
                drivers[net] = component

    failures = []
    figures = []
    for channel in channels:
        x0, y0, x1, y1 = regions[channel]
        members = groups.get(channel)
        if members is None:
            raise CheckError(f"region {channel} has no group")
        registers = [name for name in members
                     if name in design.components and REGISTER.match(design.components[name].master)]
        if not registers:
            raise CheckError(f"group {channel} holds no register")
        leaves = set()
        outside = []
        far = []
        farthest = 0.0
        for register in registers:
            net = clock_net.get(register)
            if net is None or net not in drivers:
                raise CheckError(f"{register} has no clock net with a driver")
            leaf = design.components[drivers[net]]
            cell = design.components[register]
            leaves.add(leaf.name)
            distance = design.um(abs(leaf.x - cell.x) + abs(leaf.y - cell.y))
            farthest = max(farthest, distance)
            if not (x0 <= leaf.x < x1 and y0 <= leaf.y < y1):
                outside.append(register)
            if distance > args.max_distance:
                far.append((register, leaf.name, distance))
        figures.append(f"{channel}: {len(registers)} registers on {len(leaves)} leaf buffers, "
                       f"{len(outside)} clocked from outside the channel, farthest leaf {farthest:.1f} um")
        if far:
            register, leaf, distance = max(far, key=lambda entry: entry[2])
            failures.append(f"{channel}: {len(far)} registers clocked from over {args.max_distance:.1f} um away, "
                            f"farthest {register} from {leaf} at {distance:.1f} um")
    return finish(NAME, failures, figures)


def main():
    parser = argparse.ArgumentParser(description="Every register in a list-row channel fence is clocked "
                                                 "from a leaf buffer within one sink cluster's span.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-distance", type=float, required=True,
                        help="longest Manhattan way from a register to its leaf buffer, in um")
    args = parser.parse_args()
    run(NAME, lambda: check(args))


if __name__ == "__main__":
    main()
