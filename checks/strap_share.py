#!/usr/bin/env python3
# ============================================================================
# strap_share.py
# M6 and M7 tracks taken by power straps
# ============================================================================

import argparse
import math

from layout_data import CheckError, finish, read_def, read_lef, run, wide_spacing

NAME = "strap_share"
LAYERS = ("M6", "M7")
LIMIT_PCT = 30.0


def merged_length(intervals):
    total = 0
    end = None
    start = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


def main():
    parser = argparse.ArgumentParser(description="Power strap share of the top routing layers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    library = read_lef([args.tech_lef])
    design = read_def(args.def_file, sections=("SPECIALNETS",))
    core = design.core_box()
    failures = []
    figures = []

    for name in LAYERS:
        layer = library.layers.get(name)
        if layer is None or layer.pitch <= 0 or layer.direction not in ("HORIZONTAL", "VERTICAL"):
            raise CheckError(f"the technology LEF gives no pitch and direction for {name}")
        horizontal = layer.direction == "HORIZONTAL"
        pitch = round(layer.pitch * design.dbu)
        minimum_half = round(layer.width * design.dbu) / 2

        # Track positions across the core, from the DEF's own track origin
        # for the layer where it has one.
        across_low, across_high = (core[1], core[3]) if horizontal else (core[0], core[2])
        along_low, along_high = (core[0], core[2]) if horizontal else (core[1], core[3])
        axis = "Y" if horizontal else "X"
        origins = [t[1] for t in design.tracks if t[4] == name and t[0] == axis]
        origin = origins[0] if origins else design.die[1 if horizontal else 0] + pitch // 2
        first = origin + math.ceil((across_low - origin) / pitch) * pitch
        tracks = list(range(first, across_high + 1, pitch))
        if not tracks:
            raise CheckError(f"no {name} track lies in the core")

        # A strap takes every track whose minimum-width wire would come closer
        # than the wide-metal spacing, over the strap's length plus that spacing.
        blocked = {}
        straps = 0
        widths = set()
        for net, use, shape_layer, shape, box in design.special_shapes:
            if shape_layer != name or use not in ("POWER", "GROUND"):
                continue
            x0, y0, x1, y1 = box
            width = min(x1 - x0, y1 - y0)
            if width <= 0:
                continue
            straps += 1
            widths.add(width)
            spacing = round(wide_spacing(layer, width / design.dbu) * design.dbu)
            if horizontal:
                low, high, start, end = y0, y1, x0, x1
            else:
                low, high, start, end = x0, x1, y0, y1
            reach = spacing + minimum_half
            start = max(along_low, start - spacing)
            end = min(along_high, end + spacing)
            if end <= start:
                continue
            first_track = math.ceil((low - reach - first) / pitch)
            for index in range(max(0, first_track), len(tracks)):
                track = tracks[index]
                if track >= high + reach:
                    break
                if track > low - reach:
                    blocked.setdefault(track, []).append((start, end))
        if straps == 0:
            raise CheckError(f"the DEF has no power strap on {name}")

        span = along_high - along_low
        taken = sum(merged_length(intervals) for intervals in blocked.values())
        share = 100.0 * taken / (len(tracks) * span)
        full = sum(1 for intervals in blocked.values() if merged_length(intervals) >= span)
        width_text = ", ".join(f"{design.um(w):.3f}" for w in sorted(widths))
        figures.append(f"{name} {share:.2f}% of {len(tracks)} tracks (pitch {layer.pitch} um), "
                       f"{straps} strap shapes of width {width_text} um, {full} tracks taken end to end")
        if share > LIMIT_PCT:
            failures.append(f"straps take {share:.2f}% of the {name} tracks, above {LIMIT_PCT:.0f}%")
    return finish(NAME, failures, figures)


if __name__ == "__main__":
    run(NAME, main)
