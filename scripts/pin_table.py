#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = [
    ("Segmenter", ("seg_",)),
    ("Link monitor", ("lnk_",)),
    ("Framer", ("frm_",)),
    ("Scheduler", ("sch_",)),
    ("Register port", ("reg_",)),
    ("Scan", ("scan_",)),
    ("Clock and reset", ("clk", "rst_n")),
]
SUPPLIES = ("VDD", "VSS")
RESERVED_LAYER = "M7"
TOLERANCE_UM = 0.001


def fail(message):
    sys.exit(f"pin table: {message}")


def dictionary_key(name):
    parts = re.split(r"(\d+)", name)
    return [int(part) if index % 2 else part.lower() for index, part in enumerate(parts)]


def read_abstract(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    source = re.search(r"DEF SHA-256 ([0-9a-f]{64})", text)
    pins = {}
    order = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins[name] = shapes
        order.append(name)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not pins or not obstruction:
        fail(f"{path} has no pins or no obstructions")
    blocked = []
    layer = None
    for line in obstruction.group(1).split("\n"):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer == RESERVED_LAYER:
            blocked.append(tuple(map(float, found.groups())))
    return (float(size.group(1)), float(size.group(2))), source, pins, order, blocked


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= TOLERANCE_UM:
        return "west"
    if x1 >= width - TOLERANCE_UM:
        return "east"
    if y0 <= TOLERANCE_UM:
        return "south"
    if y1 >= height - TOLERANCE_UM:
        return "north"
    return None


def signal_rows(size, pins, order):
    width, height = size
    rows = []
    listed = set()
    for title, prefixes in GROUPS:
        names = [name for name in pins
                 if any(name.startswith(prefix) if prefix.endswith("_") else name == prefix for prefix in prefixes)]
        if not names:
            fail(f"no pins of the {title.lower()}")
        listed.update(names)
        names.sort(key=dictionary_key)
        positions = [name for name in order if name in names]
        if positions != names:
            fail(f"the abstract does not list the {title.lower()} pins in name and bit order")
        edges = {edge_of(pins[name][0], width, height) for name in names}
        layers = {shape[0] for name in names for shape in pins[name]}
        if None in edges or len(edges) != 1:
            fail(f"the {title.lower()} pins lie on {sorted(str(edge) for edge in edges)}, not on one edge")
        edge = edges.pop()
        axis = 2 if edge in ("west", "east") else 1
        centres = [(pins[name][0][axis] + pins[name][0][axis + 2]) / 2 for name in names]
        rising = all(b > a for a, b in zip(centres, centres[1:]))
        falling = all(b < a for a, b in zip(centres, centres[1:]))
        if len(names) > 1 and not (rising or falling):
            fail(f"the {title.lower()} pins are not in name and bit order along the {edge} edge")
        if axis == 2:
            direction = "south to north" if rising else "north to south"
        else:
            direction = "west to east" if rising else "east to west"
        if len(names) == 1:
            direction = "one pin"
        ports = ", ".join(f"``{prefix}*``" if prefix.endswith("_") else f"``{prefix}``" for prefix in prefixes)
        rows.append([f"{title} ({ports})", str(len(names)), edge, ", ".join(sorted(layers)),
                     f"``{names[0]}`` to ``{names[-1]}``, {direction}" if len(names) > 1 else f"``{names[0]}``",
                     f"{'y' if axis == 2 else 'x'} {min(centres):.3f} to {max(centres):.3f}"])
    others = set(pins) - listed - set(SUPPLIES)
    if others:
        fail(f"pins of no interface: {sorted(others)[:5]}")
    return rows


def supply_rows(pins):
    rows = []
    for name in SUPPLIES:
        if name not in pins:
            fail(f"no supply pin {name}")
        shapes = sorted(pins[name], key=lambda shape: shape[1])
        layers = {shape[0] for shape in shapes}
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
        steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitches = set(steps)
        spans = {(shape[2], shape[4]) for shape in shapes}
        if len(layers) != 1 or len(widths) != 1 or len(pitches) > 2 or len(spans) != 1:
            fail(f"the {name} straps are not alike: layers {layers}, widths {widths}, pitches {pitches}")
        if len(pitches) == 2:
            # Straps in groups: the small step within a group, the large one between groups, in a
            # pattern that repeats.
            small, large = sorted(pitches)
            group = steps.index(large) + 1
            pattern = [small] * (group - 1) + [large]
            if any(step != pattern[i % group] for i, step in enumerate(steps)):
                fail(f"the {name} straps do not repeat in groups: steps {steps[:8]}")
            placement = (f"{centres[0]:.3f} to {centres[-1]:.3f}, in groups of {group} {small:.3f} apart, "
                         f"a group every {(group - 1) * small + large:.3f}")
        else:
            placement = f"{centres[0]:.3f} to {centres[-1]:.3f}, every {pitches.pop() if pitches else 0:.3f}"
        y0, y1 = spans.pop()
        rows.append([f"``{name}``", layers.pop(), str(len(shapes)), f"{widths.pop():.3f}", placement,
                     f"{y0:.3f} to {y1:.3f}"])
    return rows


def reserved_rows(size, blocked):
    width = size[0]
    if not blocked:
        fail(f"no {RESERVED_LAYER} obstructions")
    runs = sorted(blocked)
    openings = []
    left = 0.0
    for x0, _, x1, _ in runs:
        if x0 > left + TOLERANCE_UM:
            openings.append((left, x0))
        left = max(left, x1)
    if left < width - TOLERANCE_UM:
        openings.append((left, width))
    inner = [opening for opening in openings if opening[0] > TOLERANCE_UM and opening[1] < width - TOLERANCE_UM]
    centres = [(a + b) / 2 for a, b in inner]
    pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    gaps = {round(b - a, 3) for a, b in inner}
    if len(pitches) != 1 or len(gaps) != 1:
        fail(f"the open {RESERVED_LAYER} tracks are not evenly spaced: pitches {sorted(pitches)}")
    pitch = pitches.pop()
    # An opening at a die edge is cut by the edge. It holds a reserved track where the next centre on
    # the pitch falls inside it.
    edges = [opening for opening in openings if opening not in inner]
    for a, b in edges:
        if a <= centres[0] - pitch <= b:
            centres.insert(0, centres[0] - pitch)
        elif a <= centres[-1] + pitch <= b:
            centres.append(centres[-1] + pitch)
    cut = ", ".join(f"{a:.3f} to {b:.3f}" for a, b in edges) or "none"
    return [[str(len(centres)), f"{centres[0]:.3f}", f"{centres[-1]:.3f}", f"{pitch:.3f}", f"{gaps.pop():.3f}", cut]]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("table")
    arguments = parser.parse_args()

    size, source, pins, order, blocked = read_abstract(arguments.abstract)
    # A level other than the base is built by a make call that names it.
    level = os.environ.get("VOQ_LEVEL", "voq_slice")
    call = "make pin-table" if level == "voq_slice" else f"make LEVEL={level} pin-table"
    lines = ["Pin table", "=========", ""]
    lines.append(f"This file is generated by ``{call}`` (``scripts/pin_table.py``) from the abstract")
    lines.append(f"``{arguments.abstract}``, and is not edited by hand.")
    if source:
        lines.append(f"The abstract was made from the final layout with DEF SHA-256 ``{source.group(1)[:12]}``.")
    lines.append(f"The block is {size[0]:.3f} um wide and {size[1]:.3f} um tall, with its origin at the")
    lines.append("south-west corner. Positions are pin centres.")
    lines.append("")
    lines += ["Signal pins", "-----------", ""]
    lines += list_table(["Interface", "Pins", "Edge", "Layer", "Order", "Position (um)"],
                        signal_rows(size, pins, order))
    lines += ["Supply pins", "-----------", ""]
    lines += list_table(["Pin", "Layer", "Straps", "Width (um)", "Centres, x (um)", "Extent, y (um)"],
                        supply_rows(pins))
    lines += ["Reserved M7 tracks", "------------------", ""]
    lines += list_table(["Tracks", "First centre, x (um)", "Last centre, x (um)", "Pitch (um)",
                         "Open width (um)", "Openings cut by the die edge, x (um)"], reserved_rows(size, blocked))
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin table: {arguments.table} from {arguments.abstract}, {len(pins)} pins")


if __name__ == "__main__":
    main()
