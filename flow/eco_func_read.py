#!/usr/bin/env python3
# ============================================================================
# eco_func_read.py
# Patch and chain file as Tcl data for eco_func.tcl
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

NAME = "eco_func_read"
KEYS = {"remove", "nets", "cells", "flops", "reconnect"}
CELL_KEYS = {"name", "master", "conns"}
FLOP_KEYS = {"name", "master", "conns", "clock"}
RECONNECT_KEYS = {"inst", "pin", "net"}
FLOP_MASTER = re.compile(r"^DFFHQNx\d_ASAP7_75t_[A-Z]+$")
CLOCKS = ("clk_core", "clk_ring")


class CannotRun(Exception):
    pass


# The layout database keeps the brackets of a flattened name escaped, as in
# u_inbound.entry\[12\]$_DFF_P_, so names are brought to that form here.
def database_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def tcl_word(text):
    if not text or re.search(r"[{}\s]", text) or text.endswith("\\"):
        raise CannotRun(f"name {text!r} cannot be passed on")
    return "{" + text + "}"


def tcl_list(words):
    return "[list " + " ".join(tcl_word(word) for word in words) + "]"


# ------------------------------------------------------------------ patch
def need(condition, message):
    if not condition:
        raise CannotRun(message)


def read_patch(path):
    need(path.is_file(), f"missing patch {path}")
    try:
        patch = json.loads(path.read_text())
    except ValueError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    need(isinstance(patch, dict), f"{path} is not a JSON object")
    need(KEYS <= set(patch), f"{path} lacks {sorted(KEYS - set(patch))}")
    # Notes of the tool that wrote the patch (its inputs, a cell's origin)
    # may stand beside the schema's keys as strings, and are not read.
    notes = sorted(key for key in set(patch) - KEYS if not isinstance(patch[key], str))
    need(not notes, f"{path} has unknown keys {notes}")
    for key in KEYS:
        need(isinstance(patch[key], list), f"{key} is not a list")

    need(all(isinstance(name, str) and name for name in patch["remove"]), "remove holds a name that is not a string")
    need(all(isinstance(name, str) and name for name in patch["nets"]), "nets holds a name that is not a string")
    need(len(set(patch["nets"])) == len(patch["nets"]), "nets names a net twice")

    names = set()
    for kind, keys in (("cells", CELL_KEYS), ("flops", FLOP_KEYS)):
        for entry in patch[kind]:
            need(isinstance(entry, dict) and keys <= set(entry), f"{kind} entry {entry!r} needs {sorted(keys)}")
            need(all(isinstance(entry[key], str) for key in set(entry) - keys), f"{kind} entry {entry!r}")
            need(isinstance(entry["name"], str) and isinstance(entry["master"], str), f"{kind} entry {entry!r}")
            need(isinstance(entry["conns"], dict) and entry["conns"], f"{entry['name']} has no connections")
            need(all(isinstance(pin, str) and isinstance(net, str) for pin, net in entry["conns"].items()),
                 f"{entry['name']} has a connection that is not a pin and net name")
            need(entry["name"] not in names, f"{entry['name']} is named twice")
            names.add(entry["name"])
    for flop in patch["flops"]:
        need(FLOP_MASTER.match(flop["master"]), f"flop {flop['name']} is a {flop['master']}, not a DFFHQN")
        need(set(flop["conns"]) == {"D", "QN"}, f"flop {flop['name']} connects {sorted(flop['conns'])}, not D and QN")
        need(flop["clock"] in CLOCKS, f"flop {flop['name']} names clock {flop['clock']!r}")
    for entry in patch["reconnect"]:
        need(isinstance(entry, dict) and set(entry) == RECONNECT_KEYS, f"reconnect entry {entry!r}")
        need(all(isinstance(entry[key], str) and entry[key] for key in RECONNECT_KEYS), f"reconnect entry {entry!r}")
    return patch


# ------------------------------------------------------------------ chains
def read_chains(path):
    need(path.is_file(), f"missing chain file {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    need(isinstance(chains, list) and chains, f"{path} holds no chains")
    for chain in chains:
        need(isinstance(chain, dict) and isinstance(chain.get("index"), int) and isinstance(chain.get("cells"), list)
             and chain.get("clock") in CLOCKS, f"{path} has a chain without index, clock or cells")
    need(sorted(chain["index"] for chain in chains) == list(range(len(chains))), f"{path} has gaps in its indices")
    return sorted(chains, key=lambda chain: chain["index"])


# ------------------------------------------------------------------ output
def write_tcl(path, patch, chains, patch_path, chain_path):
    lines = [
        "# " + "=" * 76,
        f"# {path.name}",
        "# Patch and chain order as Tcl data",
        "# " + "=" * 76,
        f"# Generated by flow/eco_func_read.py from {patch_path.name} and {chain_path.name}; do not edit.",
        "",
        f"set patch_remove {tcl_list(database_name(name) for name in patch['remove'])}",
        f"set patch_nets {tcl_list(database_name(name) for name in patch['nets'])}",
        "set patch_cells {}",
    ]
    for kind in ("cells", "flops"):
        for entry in patch[kind]:
            pins = [word for pin, net in sorted(entry["conns"].items()) for word in (pin, database_name(net))]
            clock = entry.get("clock", "-")
            lines.append(f"lappend patch_cells [list {kind[:-1]} {tcl_word(database_name(entry['name']))} "
                         f"{tcl_word(entry['master'])} {tcl_list(pins)} {tcl_word(clock)}]")
    lines.append("set patch_reconnect {}")
    for entry in patch["reconnect"]:
        lines.append(f"lappend patch_reconnect [list {tcl_word(database_name(entry['inst']))} "
                     f"{tcl_word(entry['pin'])} {tcl_word(database_name(entry['net']))}]")
    lines.append("set chain_order {}")
    for chain in chains:
        lines.append(f"lappend chain_order [list {chain['index']} {chain['clock']} "
                     f"{tcl_list(chain['cells'])}]")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Patch and chain file as Tcl data")
    parser.add_argument("--patch", required=True, help="patch description (JSON)")
    parser.add_argument("--chains", required=True, help="chain file of the start layout")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()
    try:
        patch = read_patch(Path(args.patch))
        chains = read_chains(Path(args.chains))
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        write_tcl(out, patch, chains, Path(args.patch), Path(args.chains))
    except CannotRun as error:
        print(f"{NAME}: FAIL {error}")
        return 1
    print(f"{NAME}: {len(patch['cells'])} cells, {len(patch['flops'])} flip-flops, {len(patch['nets'])} nets, "
          f"{len(patch['reconnect'])} pins moved, {len(patch['remove'])} cells removed; {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
