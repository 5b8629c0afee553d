#!/usr/bin/env python3
# ============================================================================
# run_bad_cases.py
# Each project check run once on a bad input
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]


def copy_with(source, target, edit):
    text = Path(source).read_text(errors="replace")
    changed = edit(text)
    if changed == text:
        raise RuntimeError(f"the edit changed nothing in {source}")
    Path(target).write_text(changed)
    return str(target)


# ------------------------------------------------------------------ mutations
def all_slvt(text):
    return re.sub(r"(\s)(\w+)_ASAP7_75t_(L|R)(\s+\+)", r"\1\2_ASAP7_75t_SL\4", text)


def fewer_rows(text):
    heights = sorted({int(m) for m in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)})
    cut = heights[int(len(heights) * 0.85)]
    return "\n".join(line for line in text.split("\n")
                     if not (line.startswith("ROW ") and int(line.split()[4]) >= cut))


def pin_west_and_macro_flipped(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    middle = int(die.group(2)) // 2
    text = re.sub(r"(- clk_core \+ NET clk_core.*?\+ PLACED \( )\d+ \d+( \) )N",
                  rf"\g<1>12 {middle}\2N", text, count=1, flags=re.S)
    return re.sub(r"(fakeram_256x128 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )F?N", r"\1S", text, count=1)


def wide_straps(text):
    return re.sub(r"((?:NEW|ROUTED) M7 )(\d+)( \+ SHAPE STRIPE)",
                  lambda m: f"{m.group(1)}{int(m.group(2)) * 3}{m.group(3)}", text)


def fewer_cells(text):
    lines = text.split("\n")
    kept = []
    inside = False
    dropped = 0
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if inside and re.match(r"\s+- \S+ \w+_ASAP7_75t_(L|R|SL) ", line) and \
                not re.search(r"TAPCELL|FILLER|DECAP", line) and index % 5 < 2:
            dropped += 1
            continue
        kept.append(line)
    return "\n".join(kept)


def late_and_slow_clock(clock):
    def edit(text):
        return text + (f"\nset_clock_latency -source 400 [get_clocks {clock}]\n"
                       "set_max_transition 20 -clock_path [all_clocks]\n")
    return edit


def short_chain(text):
    description = json.loads(text)
    chain = description["chains"][3]
    chain["cells"] = chain["cells"][:-1]
    chain["length"] -= 1
    return json.dumps(description, indent=1)


def gds_with_upper_metal(source, target):
    command = [sys.executable, "-c", (
        "import klayout.db as db, sys\n"
        "layout = db.Layout(); layout.read(sys.argv[1])\n"
        "top = layout.top_cells()[0]\n"
        "top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 1000, 1000))\n"
        "layout.write(sys.argv[2])\n"), str(source), str(target)]
    subprocess.run(command, check=True)
    return str(target)


# ------------------------------------------------------------------ runner
def check(name, target, overrides, log):
    """0 for a pass, 1 for a fail on the figures, 2 for a check that could not run,
    with the failure lines."""
    command = ["make", "--no-print-directory", "-C", str(ROOT), target] + \
              [f"{key}={value}" for key, value in overrides.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(f"{name}: FAIL") or line.startswith(f"{name}: chain") and "expected" in line
             or line.startswith(f"{name}: ") and " is x " in line]
    if re.search(rf"^{name}: cannot run", result.stdout, re.M):
        return 2, ["could not run"]
    if result.returncode == 0 and re.search(rf"^{name}: PASS", result.stdout, re.M):
        return 0, []
    if result.returncode != 0 and lines:
        return 1, lines
    return 2, [f"exit {result.returncode} without a verdict"]


def main():
    parser = argparse.ArgumentParser(description="Show every own check failing on a bad input")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--cell-report", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-top", default="oxbow_plb")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-netlist", required=True, help="netlist with the stitched chains")
    parser.add_argument("--clock-def", required=True)
    parser.add_argument("--clock-spef", required=True)
    parser.add_argument("--clock-sdc", required=True)
    parser.add_argument("--clock-platform", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "cases"))
    args = parser.parse_args()
    for key in ("def_file", "floorplan_def", "cell_report", "gds", "chains", "scan_netlist",
                "clock_def", "clock_spef", "clock_sdc", "clock_platform"):
        setattr(args, key, str(Path(getattr(args, key)).resolve()))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    # Each case names the check, its make target, the bad inputs and the
    # same inputs unchanged, so the report shows what the mutation changed.
    clock_inputs = {"CHECKS_FINAL_DEF": args.clock_def, "CHECKS_SPEF": args.clock_spef,
                    "CHECKS_PLATFORM": args.clock_platform, "CHECKS_CLOCK": args.clock,
                    "CHECKS_SHIFT_SDC": args.clock_sdc}
    cases = [
        ("vt_mix", "check-vt-mix",
         lambda: {"CHECKS_LAYOUT_DEF": copy_with(args.def_file, work / "all_slvt.def", all_slvt)},
         {"CHECKS_LAYOUT_DEF": args.def_file}),
        ("outline", "check-outline",
         lambda: {"CHECKS_FLOORPLAN_DEF": copy_with(args.floorplan_def, work / "fewer_rows.def", fewer_rows),
                  "CHECKS_CELL_REPORT": args.cell_report},
         {"CHECKS_FLOORPLAN_DEF": args.floorplan_def, "CHECKS_CELL_REPORT": args.cell_report}),
        ("pins_macros", "check-pins-macros",
         lambda: {"CHECKS_LAYOUT_DEF": copy_with(args.def_file, work / "pin_west.def",
                                                 pin_west_and_macro_flipped)},
         {"CHECKS_LAYOUT_DEF": args.def_file}),
        ("strap_share", "check-strap-share",
         lambda: {"CHECKS_FINAL_DEF": copy_with(args.def_file, work / "wide_straps.def", wide_straps)},
         {"CHECKS_FINAL_DEF": args.def_file}),
        ("gds_layers", "check-gds-layers",
         lambda: {"CHECKS_GDS": gds_with_upper_metal(args.gds, work / "upper_metal.gds"),
                  "CHECKS_GDS_TOP": args.gds_top},
         {"CHECKS_GDS": args.gds, "CHECKS_GDS_TOP": args.gds_top}),
        ("placed_cells", "check-placed-cells",
         lambda: {"CHECKS_LAYOUT_DEF": copy_with(args.def_file, work / "fewer_cells.def", fewer_cells)},
         {"CHECKS_LAYOUT_DEF": args.def_file}),
        ("clock_tree", "check-clock-tree",
         lambda: dict(clock_inputs, CHECKS_FUNC_SDC=copy_with(args.clock_sdc, work / "late_clock.sdc",
                                                              late_and_slow_clock(args.clock))),
         dict(clock_inputs, CHECKS_FUNC_SDC=args.clock_sdc)),
        ("scan_shift", "check-scan-shift",
         lambda: {"CHECKS_FINAL_NETLIST": args.scan_netlist,
                  "CHECKS_CHAINS": copy_with(args.chains, work / "short_chain.json", short_chain)},
         {"CHECKS_FINAL_NETLIST": args.scan_netlist, "CHECKS_CHAINS": args.chains}),
        ("xprop", "check-xprop",
         lambda: {"CHECKS_SYNTH_NETLIST": str(HERE / "unreset_ready.v"),
                  "CHECKS_FINAL_NETLIST": str(HERE / "unreset_ready.v")},
         {"CHECKS_SYNTH_NETLIST": args.scan_netlist, "CHECKS_FINAL_NETLIST": args.scan_netlist}),
        ("port_registers", "check-port-registers",
         lambda: {"CHECKS_SYNTH_NETLIST": str(HERE / "logic_ports.v")},
         {"CHECKS_SYNTH_NETLIST": str(HERE / "unreset_ready.v")}),
    ]

    wrong = []
    for name, target, prepare, good in cases:
        try:
            overrides = prepare()
        except (OSError, RuntimeError, ValueError, KeyError, subprocess.CalledProcessError) as error:
            print(f"bad case {name}: NOT SHOWN, the bad input could not be made ({error})")
            wrong.append(name)
            continue
        # Where the unchanged input fails already, the bad input must add a
        # failure of its own.
        status, good_lines = check(name, target, good, work / f"{name}_good.log")
        before = "passes" if status == 0 else "fails too"
        status, bad_lines = check(name, target, overrides, work / f"{name}.log")
        new_lines = [line for line in bad_lines if line not in good_lines]
        if status == 1 and new_lines:
            print(f"bad case {name}: failed as it must ({new_lines[0]}); on the unchanged input it {before}")
        else:
            print(f"bad case {name}: NOT SHOWN ({' / '.join(bad_lines[:2])}, {work / (name + '.log')})")
            wrong.append(name)
    print(f"bad cases: {len(cases) - len(wrong)} of {len(cases)} checks failed on their bad input")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
