#!/usr/bin/env python3
# ============================================================================
# drop_map.py
# Static drop map from a grid-analysis voltage file
# ============================================================================

import argparse
import csv
import subprocess
import sys

import numpy as np


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[-1].strip().lower() != "voltage":
            sys.exit(f"drop_map: {path} has no voltage column")
        for row in reader:
            if len(row) != len(header):
                sys.exit(f"drop_map: {path}: unreadable line {reader.line_num}")
            points.append((row[0], float(row[3]), float(row[4]), float(row[5])))
    if not points:
        sys.exit(f"drop_map: {path} holds no voltages")
    return points


def main():
    parser = argparse.ArgumentParser(description="Drop map of one supply net")
    parser.add_argument("voltages")
    parser.add_argument("--supply", type=float, required=True, help="supply in V, 0 for a ground net")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply that percentages refer to")
    parser.add_argument("--bin", type=float, default=10.0, help="map cell in um")
    parser.add_argument("--png", help="picture of the map")
    args = parser.parse_args()

    points = read_voltages(args.voltages)
    drops = np.array([abs(v - args.supply) for _, _, _, v in points])
    xs = np.array([x for _, x, _, _ in points])
    ys = np.array([y for _, _, y, _ in points])
    worst = int(drops.argmax())
    print(f"worst {drops[worst] * 1000:.1f} mV ({100 * drops[worst] / args.nominal:.2f}%) "
          f"at {points[worst][0]} ({xs[worst]:.1f}, {ys[worst]:.1f})")

    # Worst drop in each map cell, in mV, north at the top
    columns = int(xs.max() // args.bin) + 1
    rows = int(ys.max() // args.bin) + 1
    grid = np.zeros((rows, columns))
    np.maximum.at(grid, ((ys // args.bin).astype(int), (xs // args.bin).astype(int)), drops * 1000)
    print(f"worst drop in mV per {args.bin:g} um cell, north up, x from 0")
    for row in range(rows - 1, -1, -1):
        print(f"{row * args.bin:6.0f} " + " ".join(f"{value:3.0f}" for value in grid[row]))

    if args.png:
        scale = 255.0 / max(grid.max(), 1e-9)
        pixels = np.flipud(grid * scale).astype(np.uint8)
        image = np.stack([pixels, np.zeros_like(pixels), 255 - pixels], axis=-1)
        image = np.kron(image, np.ones((8, 8, 1), dtype=np.uint8))
        portable = args.png.rsplit(".", 1)[0] + ".ppm"
        with open(portable, "wb") as handle:
            handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
            handle.write(image.tobytes())
        subprocess.run(["convert", portable, args.png], check=True)


if __name__ == "__main__":
    main()
