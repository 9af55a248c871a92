#!/usr/bin/env python3
"""Print the worst static-drop points of each rail from sign-off's ir voltage maps.

usage: drop_worst.py IR_DIR [COUNT]

Reads IR_DIR/VDD.voltage.csv and IR_DIR/VSS.voltage.csv (instance, terminal, layer, x, y, voltage).
The drop of VDD is taken from the supply's nominal 0.7 V; that of VSS from 0 V. Points are grouped
by 10 um tile so that one tile is listed once, at its worst instance.
"""
import csv
import sys

NOMINAL = {"VDD": 0.7, "VSS": 0.0}
TILE_UM = 10.0


def worst(path, rail, count):
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0][-1] != "Voltage":
        sys.exit(f"{path}: no voltage map")
    points = []
    for row in rows[1:]:
        if len(row) != 6:
            sys.exit(f"{path}: cannot parse {row}")
        points.append((row[0], float(row[3]), float(row[4]), float(row[5])))
    if not points:
        sys.exit(f"{path}: empty voltage map")
    sign = -1.0 if rail == "VDD" else 1.0
    drops = [(sign * (v - NOMINAL[rail]), name, x, y) for name, x, y, v in points]
    drops.sort(reverse=True)
    tiles = set()
    listed = []
    for drop, name, x, y in drops:
        tile = (int(x // TILE_UM), int(y // TILE_UM))
        if tile in tiles:
            continue
        tiles.add(tile)
        listed.append((drop, name, x, y))
        if len(listed) == count:
            break
    return listed


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 5
    for rail in ("VDD", "VSS"):
        listed = worst(f"{folder}/{rail}.voltage.csv", rail, count)
        print(f"{rail}: worst {len(listed)} points, one per {TILE_UM:g} um tile, from {NOMINAL[rail]:g} V")
        for drop, name, x, y in listed:
            print(f"  {drop * 1000:7.2f} mV at ({x:8.3f}, {y:8.3f}) um, {name}")


if __name__ == "__main__":
    main()
