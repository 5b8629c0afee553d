#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin table of the integration notes
# ============================================================================

import argparse
import re
import sys
import tkinter
from pathlib import Path

EDGE_ORDER = ("north", "east", "south", "west")
TOLERANCE = 0.0015

# SDC commands that the table needs are recorded; every other command of the
# mode's SDC, the sign-off script it sources included, does nothing here.
STUBS = r"""
proc unknown {args} { return "" }
proc source {args} { return "" }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  lappend ::clocks $name $period
}
proc get_ports {args} {
  set filter ""
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-filter"} { incr i; set filter [lindex $args $i]; continue }
    if {[string index $word 0] eq "-"} continue
    lappend patterns {*}$word
  }
  set found {}
  foreach port [dict keys $::ports] {
    set keep 0
    foreach pattern $patterns {
      if {$port eq $pattern || [string match $pattern $port]} { set keep 1; break }
    }
    if {$keep && $filter ne ""} {
      regexp {direction\s*==\s*(\w+)} $filter -> wanted
      if {[dict get $::ports $port] ne $wanted} { set keep 0 }
    }
    if {$keep} { lappend found $port }
  }
  return $found
}
proc record_delay {kind args} {
  set clock ""
  set side ""
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { incr i; set clock [lindex $args $i] }
      -reference_pin { incr i }
      -max { set side max }
      -min { set side min }
      default { if {[string index $word 0] ne "-"} { lappend values $word } }
    }
  }
  if {$side ne "max"} return
  set value [lindex $values 0]
  foreach port [lindex $values 1] { lappend ::delays $port $kind $clock $value }
}
proc set_input_delay {args} { record_delay input {*}$args }
proc set_output_delay {args} { record_delay output {*}$args }
"""


def read_lef_pins(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin_table: ERROR: {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        layer = re.search(r"LAYER\s+(\S+)", body).group(1)
        x0, y0, x1, y1 = (float(value) for value in re.search(
            r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body).groups())
        if abs(y1 - height) < TOLERANCE:
            edge, position = "north", (x0 + x1) / 2
        elif abs(x1 - width) < TOLERANCE:
            edge, position = "east", (y0 + y1) / 2
        elif abs(y0) < TOLERANCE:
            edge, position = "south", (x0 + x1) / 2
        elif abs(x0) < TOLERANCE:
            edge, position = "west", (y0 + y1) / 2
        else:
            sys.exit(f"pin_table: ERROR: pin {match.group(1)} lies on no edge")
        pins[match.group(1)] = {"direction": direction, "layer": layer, "edge": edge, "position": position}
    return pins


def read_budgets(path, pins):
    tcl = tkinter.Tcl()
    tcl.eval("set ::clocks {}; set ::delays {}; set ::ports {}")
    for name, pin in pins.items():
        tcl.call("dict", "set", "::ports", name, pin["direction"])
    tcl.eval(STUBS)
    tcl.call("set", "::sdc_text", Path(path).read_text())
    tcl.eval("eval $::sdc_text")
    clocks = dict(zip(*[iter(tcl.eval("set ::clocks").split())] * 2))
    words = tcl.splitlist(tcl.eval("set ::delays"))
    budgets = {}
    for index in range(0, len(words), 4):
        port, kind, clock, value = words[index:index + 4]
        budgets[port] = (clock, float(value), float(clocks[clock]))
    return budgets


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the integration notes")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="function-mode SDC")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    budgets = read_budgets(args.sdc, pins)
    # A bus whose bits run on different clocks (scan_in, scan_out) gets a
    # row for each clock.
    buses = {}
    for name, pin in pins.items():
        clock, delay, period = budgets.get(name, ("", None, None))
        bus = buses.setdefault((bus_name(name), clock), {"bits": [], "indices": [], "edges": set(), "layers": set(),
                                                          "direction": pin["direction"], "budgets": set()})
        bus["bits"].append(pin["position"])
        index = re.search(r"\[(\d+)\]$", name)
        if index:
            bus["indices"].append(int(index.group(1)))
        bus["edges"].add(pin["edge"])
        bus["layers"].add(pin["layer"])
        if delay is not None:
            bus["budgets"].add((delay, period))
    split = {name for name, _ in buses if sum(1 for other, _ in buses if other == name) > 1}

    rows = []
    for (name, clock), bus in buses.items():
        if len(bus["edges"]) != 1:
            sys.exit(f"pin_table: ERROR: {name} spans the edges {sorted(bus['edges'])}")
        edge = bus["edges"].pop()
        if len(bus["budgets"]) > 1:
            sys.exit(f"pin_table: ERROR: {name} has more than one budget on {clock}")
        if bus["budgets"]:
            delay, period = bus["budgets"].pop()
            budget = f"{delay:,.1f} ({100 * delay / period:.0f}%)"
            clock = f"``{clock}``"
        else:
            budget = "clock"
        label = name
        if name in split:
            low, high = min(bus["indices"]), max(bus["indices"])
            label = f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]"
        span = f"{min(bus['bits']):.3f} to {max(bus['bits']):.3f}" if len(bus["bits"]) > 1 else f"{bus['bits'][0]:.3f}"
        rows.append((EDGE_ORDER.index(edge), min(bus["bits"]), [
            f"``{label}``", bus["direction"].replace("input", "in").replace("output", "out"), str(len(bus["bits"])),
            edge.capitalize(), "/".join(sorted(bus["layers"])), span, clock, budget]))
    rows.sort(key=lambda row: (row[0], row[1]))

    header = ["Port", "Dir", "Width", "Edge", "Layer", "Pin centres (um)", "Clock", "Budget (ps)"]
    table = [header] + [row[2] for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [".. Generated by doc/pin_table.py from views/oxbow_plb.lef and",
             "   constraints/oxbow_plb_func.sdc (make doc-pins). Do not edit.", "", rule,
             " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin_table: {len(rows)} ports, {len(pins)} pins, {len(budgets)} with a budget")


if __name__ == "__main__":
    main()
