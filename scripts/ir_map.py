#!/usr/bin/env python3
# =============================================================================
# ir_map.py                Where a level's static drop lies
# =============================================================================
"""Reads sign-off's ir/NET.voltage.csv and NET.current.csv of one level and
prints the worst drop per tile as a map, the drop by region of the die, and
the current carried on each layer and through each via level."""

import argparse
import csv
import math
import sys
from collections import defaultdict


def read_voltages(path):
    pins = []
    with open(path) as file:
        for row in csv.DictReader(file):
            pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        raise SystemExit(f"ir_map: no pin voltages in {path}")
    return pins


def read_currents(path):
    layers = defaultdict(lambda: [0, 0.0, 0.0])
    with open(path) as file:
        for row in csv.DictReader(file):
            low, high = row["Node0 Layer"], row["Node1 Layer"]
            key = low if low == high else "-".join(sorted((low, high)))
            current = abs(float(row["Current"]))
            entry = layers[key]
            entry[0] += 1
            entry[1] = max(entry[1], current)
            entry[2] += current
    if not layers:
        raise SystemExit(f"ir_map: no segments in {path}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off's ir folder")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--tile", type=float, default=25.0)
    parser.add_argument("--region", action="append", default=[],
                        help="NAME=X0,Y0,X1,Y1 in um")
    args = parser.parse_args()

    regions = []
    for text in args.region:
        name, box = text.split("=")
        regions.append((name, [float(value) for value in box.split(",")]))

    for net in args.net:
        pins = read_voltages(f"{args.folder}/{net}.voltage.csv")
        ground = net.upper().startswith("VSS")
        drops = [((v if ground else args.supply - v) / args.supply * 100.0, x, y) for x, y, v in pins]
        worst = max(drops)
        print(f"{net}: {len(drops)} pins, worst drop {worst[0]:.3f}% at ({worst[1]:.1f}, {worst[2]:.1f}) um")

        # Worst drop per tile, rows from north to south
        width = max(x for _, x, _ in drops)
        height = max(y for _, _, y in drops)
        columns = int(math.ceil(width / args.tile))
        rows = int(math.ceil(height / args.tile))
        tiles = defaultdict(float)
        for drop, x, y in drops:
            key = (min(columns - 1, int(x / args.tile)), min(rows - 1, int(y / args.tile)))
            tiles[key] = max(tiles[key], drop)
        print(f"  worst drop in % per {args.tile:g} um tile, north row first")
        for row in reversed(range(rows)):
            cells = [f"{tiles[(column, row)]:5.2f}" if (column, row) in tiles else "    ." for column in range(columns)]
            print(f"  {row * args.tile:6.0f} " + " ".join(cells))

        for name, (x0, y0, x1, y1) in regions:
            inside = [drop for drop, x, y in drops if x0 <= x <= x1 and y0 <= y <= y1]
            if not inside:
                print(f"  region {name}: no pins")
                continue
            inside.sort()
            print(f"  region {name}: {len(inside)} pins, worst {inside[-1]:.3f}%, "
                  f"median {inside[len(inside) // 2]:.3f}%")

        layers = read_currents(f"{args.folder}/{net}.current.csv")
        print("  layer or via     segments   largest mA   sum mA")
        for key in sorted(layers, key=lambda k: (len(k), k)):
            count, largest, total = layers[key]
            print(f"  {key:14s} {count:10d} {largest * 1e3:12.3f} {total * 1e3:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
