#!/usr/bin/env python3
# ============================================================================
# run_bad_views.py
# The view check run once on each bad view
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]


def upper_metal_gds(target):
    """Small layout with one box on M1 and one on M8 (80/0), top cell bad_block."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad_block")
    for layer in (19, 20, 30, 40, 50, 60, 70, 80):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(str(target))
    return str(target)


def main():
    parser = argparse.ArgumentParser(description="Show the view check failing on bad views")
    parser.add_argument("--layer-map", required=True, help="the original kit's KLayout technology file")
    parser.add_argument("--work", default=str(ROOT / "build" / "views_cases"))
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Each case gives the view check its bad input and the failure it must print.
    cases = [
        ("gds", lambda: ["--gds", upper_metal_gds(work / "upper_metal.gds"), "--top", "bad_block",
                         "--layer-map", args.layer_map], "shapes on M8"),
        ("lef", lambda: ["--lef", str(HERE / "bad_abstract.lef"), "--bumps", str(HERE / "bumps_small.json")],
         "obstruction on M8"),
        ("sdc", lambda: ["--sdc", str(HERE / "bad_handoff.sdc")], "reads another file"),
        ("lib", lambda: ["--lib"] + [str(HERE / f"mixed_{corner}.lib") for corner in ("SS", "TT", "FF")],
         "not ordered SS > TT > FF"),
    ]
    # The chain trace of the netlist view is a step of its own.
    chains = [sys.executable, str(ROOT / "flow" / "views_finish.py"), "chains", "--netlist",
              str(HERE / "broken_chain.v"), "--chains", "1", "--output", str(work / "broken_chain.rpt")]
    missed = []
    for name, arguments, expected in cases:
        try:
            command = [sys.executable, str(ROOT / "checks" / "views.py")] + arguments()
        except Exception as error:
            print(f"bad view {name}: NOT SHOWN, the bad input could not be made ({error})")
            missed.append(name)
            continue
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"{name}.log").write_text(result.stdout + result.stderr)
        failures = [line for line in result.stdout.splitlines() if line.startswith("views: FAIL ")]
        if result.returncode == 1 and any(expected in line for line in failures):
            print(f"bad view {name}: failed as it must ({len(failures)} failures, first: {failures[0][12:]})")
        else:
            print(f"bad view {name}: NOT SHOWN (exit {result.returncode}, see {work / (name + '.log')})")
            missed.append(name)
    result = subprocess.run(chains, capture_output=True, text=True)
    (work / "chains.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 and "chain broken at net floating" in result.stdout:
        print("bad view chains: failed as it must (chain broken at net floating)")
    else:
        print(f"bad view chains: NOT SHOWN (exit {result.returncode}, see {work / 'chains.log'})")
        missed.append("chains")
    print(f"bad views: {len(cases) + 1 - len(missed)} of {len(cases) + 1} shown")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
