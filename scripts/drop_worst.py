#!/usr/bin/env python3
"""Print the worst static-drop points of each rail from sign-off's ir voltage maps.

usage: drop_worst.py IR_DIR [COUNT] [--band X0 X1 ...]

Reads IR_DIR/VDD.voltage.csv and IR_DIR/VSS.voltage.csv (instance, terminal, layer, x, y, voltage).
The drop of VDD is taken from the supply's nominal 0.7 V; that of VSS from 0 V. Points are grouped
by 10 um tile so that one tile is listed once, at its worst instance. Each --band X0 X1 (um) also
prints, for each rail, the number of points with X0 <= x < X1, their mean drop and the worst of them,
so that a strip of the die, such as the one under a bump column, can be read from the map.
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


def band(path, rail, x0, x1):
    with open(path) as stream:
        rows = list(csv.reader(stream))[1:]
    sign = -1.0 if rail == "VDD" else 1.0
    drops = [(sign * (float(row[5]) - NOMINAL[rail]), row[0], float(row[3]), float(row[4]))
             for row in rows if x0 <= float(row[3]) < x1]
    if not drops:
        sys.exit(f"{path}: no point with {x0:g} <= x < {x1:g} um")
    return len(drops), sum(drop for drop, *_ in drops) / len(drops), max(drops)


def main():
    arguments = sys.argv[1:]
    bands = []
    if "--band" in arguments:
        at = arguments.index("--band")
        values = arguments[at + 1:]
        arguments = arguments[:at]
        if not values or len(values) % 2:
            sys.exit(__doc__)
        bands = [(float(values[i]), float(values[i + 1])) for i in range(0, len(values), 2)]
    if len(arguments) not in (1, 2):
        sys.exit(__doc__)
    folder = arguments[0]
    count = int(arguments[1]) if len(arguments) == 2 else 5
    for rail in ("VDD", "VSS"):
        listed = worst(f"{folder}/{rail}.voltage.csv", rail, count)
        print(f"{rail}: worst {len(listed)} points, one per {TILE_UM:g} um tile, from {NOMINAL[rail]:g} V")
        for drop, name, x, y in listed:
            print(f"  {drop * 1000:7.2f} mV at ({x:8.3f}, {y:8.3f}) um, {name}")
        for x0, x1 in bands:
            points, mean, (drop, name, x, y) = band(f"{folder}/{rail}.voltage.csv", rail, x0, x1)
            print(f"  x {x0:g} to {x1:g} um: {points} points, mean {mean * 1000:.2f} mV, worst {drop * 1000:.2f} mV "
                  f"at ({x:.3f}, {y:.3f}) um, {name}")


if __name__ == "__main__":
    main()
