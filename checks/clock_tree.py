#!/usr/bin/env python3
# ============================================================================
# clock_tree.py
# Insertion delay, skew and clock slew at SS and FF
# ============================================================================

import argparse
import os
import re
import subprocess
from pathlib import Path

from layout_data import CheckError, finish, read_def, read_lef, run

NAME = "clock_tree"
INSERTION_LIMIT_PS = 350.0
TREE_CELLS = r"^(BUF|INV|CKINV|CKBUF|ICG|HB|MUX)"
SESSION_TIMEOUT_S = 1800


def clock_path_slew_limit(sdc):
    """The -clock_path max transition of an SDC in ps, or None if it sets none."""
    limits = []
    for line in Path(sdc).read_text().splitlines():
        code = line.split("#")[0]
        if "set_max_transition" not in code or "-clock_path" not in code:
            continue
        words = code.split()
        numbers = [w for w in words[1:] if re.fullmatch(r"[\d.]+", w)]
        if not numbers:
            raise CheckError(f"{sdc}: cannot read the limit in '{line.strip()}'")
        limits.append(float(numbers[0]))
    return min(limits) if limits else None


def session(args, corner, libs, mode, sdc, slew, macros, out):
    env = dict(os.environ)
    env.update({
        "CHECK_TECH_LEF": args.tech_lef,
        "CHECK_CELL_LEFS": " ".join(args.lef),
        "CHECK_LIBS": " ".join(libs),
        "CHECK_DEF": args.def_file,
        "CHECK_SDC": sdc,
        "CHECK_SPEF": args.spef,
        "CHECK_CLOCK": args.clock,
        "CHECK_OUT": str(out),
        "CHECK_SLEW": "1" if slew else "0",
        "CHECK_MACROS": " ".join(macros),
        "CHECK_MACRO_CLOCK_PIN": args.macro_clock_pin,
        "CHECK_TREE_CELLS": TREE_CELLS,
    })
    log = out.with_suffix(".log")
    command = [args.sta, "-threads", str(args.threads), "-no_init", "-exit",
               str(Path(__file__).with_name("clock_tree.tcl"))]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the {corner} {mode} session ran past {SESSION_TIMEOUT_S} s ({log})")
        except FileNotFoundError:
            raise CheckError(f"no timer executable {args.sta}")
    text = log.read_text(errors="replace")
    if status != 0 or "Error" in text or not out.is_file():
        tail = [line for line in text.splitlines() if "rror" in line][-3:]
        raise CheckError(f"the {corner} {mode} session failed ({log}): {' / '.join(tail)}")
    sinks = {}
    pins = {}
    for line in out.read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "sink":
                sinks[words[1]] = tuple(None if w == "none" else float(w) for w in words[2:4])
            elif words[0] == "pin":
                pins[words[1]] = max(float(words[2]), pins.get(words[1], 0.0))
        except (ValueError, IndexError):
            raise CheckError(f"{out}: unread line '{line}'")
    return sinks, pins


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and slew with extracted parasitics")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--ss-libs", nargs="+", required=True)
    parser.add_argument("--ff-libs", nargs="+", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--macro-clock-pin", default="clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in [args.def_file, args.spef, args.tech_lef, args.func_sdc, args.shift_sdc,
                 *args.lef, *args.ss_libs, *args.ff_libs]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    library = read_lef(args.lef)
    design = read_def(args.def_file, sections=("COMPONENTS",))
    macros = sorted({c.master for c in design.components.values()
                     if c.master in library.macros and library.macros[c.master].is_block})
    macro_names = {c.name for c in design.components.values() if c.master in macros}
    slew_limit = clock_path_slew_limit(args.func_sdc)

    failures = []
    figures = []
    modes = [("func", args.func_sdc)]
    if slew_limit is not None:
        modes.append(("shift", args.shift_sdc))

    for corner, libs in (("SS", args.ss_libs), ("FF", args.ff_libs)):
        for mode, sdc in modes:
            out = work / f"clock_tree_{corner}_{mode}.txt"
            sinks, pins = session(args, corner, libs, mode, sdc, slew_limit is not None, macros, out)

            # ---------------------------------------------------------- insertion
            if mode == "func":
                if not sinks:
                    raise CheckError(f"no sink of {args.clock} found at {corner}")
                unclocked = [name for name, (late, early) in sinks.items() if late is None or early is None]
                if unclocked:
                    failures.append(f"{corner}: {len(unclocked)} sinks have no arrival of {args.clock}, "
                                    f"first {unclocked[0]}")
                timed = {name: value for name, value in sinks.items() if name not in unclocked}
                if not timed:
                    raise CheckError(f"no sink of {args.clock} has an arrival at {corner}")
                latest = max(timed, key=lambda name: timed[name][0])
                earliest = min(timed, key=lambda name: timed[name][0])
                early_min = min(value[1] for value in timed.values())
                skew = timed[latest][0] - timed[earliest][0]
                macro_sinks = sum(1 for name in timed if name.rsplit("/", 1)[0] in macro_names)
                figures.append(f"{corner}: {len(timed)} sinks ({macro_sinks} macro clock pins), insertion "
                               f"{timed[earliest][0]:.1f} to {timed[latest][0]:.1f} ps late "
                               f"(earliest early {early_min:.1f} ps), skew {skew:.1f} ps")
                figures.append(f"{corner}: latest sink {latest}")
                if macro_sinks != len(macro_names):
                    failures.append(f"{corner}: {macro_sinks} of {len(macro_names)} macro clock pins "
                                    f"have an arrival of {args.clock}")
                over = [name for name, value in timed.items() if value[0] > INSERTION_LIMIT_PS]
                if over:
                    failures.append(f"{corner}: {len(over)} sinks above {INSERTION_LIMIT_PS:.0f} ps, "
                                    f"worst {latest} at {timed[latest][0]:.1f} ps")

            # ---------------------------------------------------------- slew
            if slew_limit is not None:
                if not pins:
                    raise CheckError(f"no clock tree pin found at {corner} {mode}")
                worst = max(pins, key=pins.get)
                over = [name for name, slew in pins.items() if slew > slew_limit]
                figures.append(f"{corner} {mode}: {len(pins)} clock tree pins, worst slew {pins[worst]:.1f} ps "
                               f"at {worst} (limit {slew_limit:g} ps)")
                if over:
                    failures.append(f"{corner} {mode}: {len(over)} clock tree pins above {slew_limit:g} ps")
    if slew_limit is None:
        figures.append("the func SDC sets no -clock_path transition limit, so clock slew is not measured")
    return finish(NAME, failures, figures)


if __name__ == "__main__":
    run(NAME, main)
