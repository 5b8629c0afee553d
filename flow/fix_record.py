#!/usr/bin/env python3
# ============================================================================
# fix_record.py
# Change record of a metal fix, start DEF against fixed DEF
# ============================================================================
"""Compares the fixed layout with its start, section by section of the two
DEFs, and fails unless the cells, pins and supply wiring are unchanged and
exactly the listed nets differ. Writes the record as a table."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------ DEF sections
def sections(path):
    """Header text before COMPONENTS, and the text of the COMPONENTS, PINS,
    SPECIALNETS and NETS sections."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise CannotRun(f"{path}: no {name} section")
        found[name] = (int(match.group(1)), match.group(2))
    header = text[:text.find("\nCOMPONENTS ")]
    return header, found


def records(body):
    """Statements of a section, each from '- NAME' to its closing ';'."""
    items = {}
    for statement in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        statement = statement.rstrip()
        if not statement.endswith(";"):
            raise CannotRun(f"unterminated statement: {statement[:80]!r}")
        name = statement.split(None, 1)[0]
        if name in items:
            raise CannotRun(f"statement {name} appears twice")
        items[name] = statement
    return items


# ------------------------------------------------------------------ nets
def split_net(statement):
    """Connections and routing text of one net."""
    head, _, routing = statement.partition("+ ROUTED")
    connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])))
    return connections, routing.rstrip(" ;\n")


def wire_figures(routing):
    """Wire length in DEF units and via count by layer."""
    length = Counter()
    vias = Counter()
    for segment in re.split(r"\bNEW\b", routing):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if points and points[-1] == "RECT":
                    points.pop()
                elif len(values) >= 2:
                    x = points[-1][0] if values[0] == "*" and points else values[0]
                    y = points[-1][1] if values[1] == "*" and points else values[1]
                    points.append((int(x), int(y)))
                index = close + 1
            elif token == "RECT":
                points.append("RECT")
                index += 1
            elif token in ("+", "SHAPE", "STRIPE", "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                index += 2 if token in ("+", "TAPERRULE", "STYLE", "MASK", "SHAPE") else 1
            elif re.fullmatch(r"-?\d+", token):
                index += 1
            else:
                vias[token] += 1
                index += 1
        coordinates = [point for point in points if point != "RECT"]
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            length[layer] += abs(x2 - x1) + abs(y2 - y1)
    return length, vias


# ------------------------------------------------------------------ compare
def compare(start_path, fixed_path, listed):
    problems = []
    start_header, start = sections(start_path)
    fixed_header, fixed = sections(fixed_path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", start_header)
    if not units:
        raise CannotRun(f"{start_path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if start[name] != fixed[name]:
            before = records(start[name][1])
            after = records(fixed[name][1])
            differing = sorted(set(before) ^ set(after)) + sorted(
                key for key in set(before) & set(after) if before[key] != after[key])
            problems.append(f"{name} differ in {len(differing)} statements, first {differing[:3]}")

    start_nets = records(start["NETS"][1])
    fixed_nets = records(fixed["NETS"][1])
    if len(start_nets) != start["NETS"][0] or len(fixed_nets) != fixed["NETS"][0]:
        raise CannotRun("a NETS section count disagrees with its statements")

    removed = sorted(set(start_nets) - set(fixed_nets))
    added = sorted(set(fixed_nets) - set(start_nets))
    if removed:
        problems.append(f"{len(removed)} nets removed, first {removed[:3]}")

    rows = []
    rerouted = []
    reconnected = []
    layers = set()
    total_before = total_after = 0.0
    via_before = via_after = 0
    for name in sorted(set(fixed_nets) | set(start_nets)):
        before = start_nets.get(name)
        after = fixed_nets.get(name)
        if before == after:
            continue
        before_connections, before_routing = split_net(before) if before else ((), "")
        after_connections, after_routing = split_net(after) if after else ((), "")
        if before_connections != after_connections:
            reconnected.append(name)
        if before_routing != after_routing:
            rerouted.append(name)
        length_before, vias_before = wire_figures(before_routing)
        length_after, vias_after = wire_figures(after_routing)
        layers |= {layer for layer in set(length_before) | set(length_after)
                   if length_before[layer] != length_after[layer]}
        layers |= {via for via in set(vias_before) | set(vias_after) if vias_before[via] != vias_after[via]}
        wire_before = sum(length_before.values()) / scale
        wire_after = sum(length_after.values()) / scale
        total_before += wire_before
        total_after += wire_after
        via_before += sum(vias_before.values())
        via_after += sum(vias_after.values())
        rows.append((name, "new" if name in added else "changed" if name in reconnected else "rerouted",
                     len(before_connections), len(after_connections), wire_before, wire_after,
                     sum(vias_before.values()), sum(vias_after.values()),
                     " ".join(sorted(set(length_after) | set(length_before)))))

    changed = set(rerouted) | set(reconnected)
    unlisted = sorted(changed - listed)
    unchanged = sorted(listed - changed)
    if unlisted:
        problems.append(f"{len(unlisted)} nets differ that the fix does not list, first {unlisted[:5]}")
    if unchanged:
        problems.append(f"{len(unchanged)} listed nets are unchanged: {unchanged}")
    figures = {
        "nets": len(fixed_nets), "changed": len(changed), "reconnected": len(reconnected),
        "rerouted": len(rerouted), "added": len(added), "wire_before": total_before,
        "wire_after": total_after, "vias_before": via_before, "vias_after": via_after,
        "layers": layers, "components": fixed["COMPONENTS"][0],
    }
    return problems, rows, figures


def via_layers(names, tech_lef):
    """Cut layers of the vias named in the routing, from the technology LEF."""
    if not tech_lef:
        return set()
    text = Path(tech_lef).read_text()
    cuts = set()
    for via in names:
        match = re.search(rf"^VIA {re.escape(via)}\b.*?^END {re.escape(via)}", text, re.M | re.S)
        if not match:
            raise CannotRun(f"via {via} is not in {tech_lef}")
        cuts |= set(re.findall(r"LAYER (V\d+)", match.group(0)))
    return cuts


# ------------------------------------------------------------------ command line
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--fixed", required=True, help="DEF of the fixed layout")
    parser.add_argument("--nets", required=True, help="nets that the fix changes, one a line")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the cut layers of vias")
    parser.add_argument("--label", required=True, help="run name for the record")
    parser.add_argument("--out", help="record to write (reStructuredText table)")
    arguments = parser.parse_args()

    try:
        listed = {line.strip() for line in Path(arguments.nets).read_text().splitlines()
                  if line.strip() and not line.startswith("#")}
        if not listed:
            raise CannotRun(f"{arguments.nets} lists no net")
        problems, rows, figures = compare(arguments.start, arguments.fixed, listed)
        metal = {layer for layer in figures["layers"] if re.fullmatch(r"M\d+", layer)}
        cuts = via_layers(figures["layers"] - metal, arguments.tech_lef)
    except (CannotRun, ValueError) as error:
        print(f"fix_record: cannot run, {error}")
        return 1

    layers = sorted(metal | cuts, key=lambda name: (int(name[1:]), name[0] == "M"))
    print(f"fix_record: {figures['components']} components, pins and supply wiring unchanged"
          if not any(problem.startswith(("COMPONENTS", "PINS", "SPECIALNETS")) for problem in problems)
          else "fix_record: components, pins or supply wiring differ")
    print(f"fix_record: {figures['changed']} of {figures['nets']} nets differ: {figures['reconnected']} "
          f"with other pins ({figures['added']} new), {figures['rerouted']} rerouted")
    print(f"fix_record: signal wire {figures['wire_before']:.2f} um before, {figures['wire_after']:.2f} um after "
          f"({figures['wire_after'] - figures['wire_before']:+.2f} um), vias {figures['vias_before']} before, "
          f"{figures['vias_after']} after, on layers {' '.join(layers)}")

    if arguments.out:
        lines = [f".. Generated by flow/fix_record.py from the start and fixed DEF of {arguments.label}; do not edit.",
                 "", "========================= ========= ======= ======= ========== ========== ====== ====== "
                 "=====================",
                 "Net                       Change    Pins    Pins    Wire (um)  Wire (um)  Vias   Vias   Layers",
                 "                                    before  after   before     after      before after",
                 "========================= ========= ======= ======= ========== ========== ====== ====== "
                 "====================="]
        for name, change, pins_before, pins_after, wire_before, wire_after, vias_before, vias_after, used in rows:
            lines.append(f"``{name}``".ljust(26) + f"{change:<10}{pins_before:<8}{pins_after:<8}"
                         f"{wire_before:<11.2f}{wire_after:<11.2f}{vias_before:<7}{vias_after:<7}{used}")
        lines.append(lines[2])
        Path(arguments.out).write_text("\n".join(lines) + "\n")

    for problem in problems:
        print(f"fix_record: FAIL {problem}")
    if problems:
        return 1
    print("fix_record: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
