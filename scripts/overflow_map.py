#!/usr/bin/env python3
"""Summarise a global router's congestion report by 10 um tile.

usage: overflow_map.py CONGESTION_RPT

Each entry of the report is one gcell edge over its capacity, with the nets that cross it. The summary
gives the number of edges and the tracks over capacity in each tile, and the nets that cross the most
of its edges, by name, to be looked up in the layout.
"""
import re
import sys
from collections import Counter, defaultdict

TILE_UM = 10.0


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        with open(sys.argv[1]) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"{sys.argv[1]}: {error.strerror}")
    entries = re.findall(
        r"violation type: (\S+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
        r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"{sys.argv[1]}: {text.count('violation type:') - len(entries)} entries not parsed")
    print(f"edges over capacity: {len(entries)}, tracks over: {sum(int(e[4]) for e in entries)}")
    tiles = defaultdict(lambda: [0, 0, Counter()])
    for kind, nets, _, _, over, x0, y0, _, _ in entries:
        key = (kind, int(float(x0) // TILE_UM) * int(TILE_UM), int(float(y0) // TILE_UM) * int(TILE_UM))
        tiles[key][0] += 1
        tiles[key][1] += int(over)
        tiles[key][2].update(nets.replace("net:", "").split())
    for (kind, x, y), (edges, over, nets) in sorted(tiles.items(), key=lambda item: -item[1][1]):
        common = ", ".join(name for name, _ in nets.most_common(4))
        print(f"  {kind:10s} x {x:4d}-{x + int(TILE_UM):4d} y {y:4d}-{y + int(TILE_UM):4d} um: "
              f"{edges:3d} edges, {over:3d} tracks over; nets {common}")


if __name__ == "__main__":
    main()
