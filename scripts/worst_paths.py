#!/usr/bin/env python3
"""Quote the worst setup path at SS and the worst hold path at FF of a sign-off run, a few lines each.

usage: worst_paths.py SIGNOFF_OUT [MODE ...]

Reads SIGNOFF_OUT/timing/MODE/SS/setup.rpt and SIGNOFF_OUT/timing/MODE/FF/hold.rpt, as the sign-off
command writes them, for each mode given (default: func shift). Of all the paths in a report, the one
with the least slack is quoted: start and end points, path group, the clock arrival at both ends, the
data arrival, the required time and the slack, and the three cells or wires with the largest delay.
"""
import re
import sys


def paths(report):
    try:
        with open(report) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"{report}: {error.strerror}")
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    if not blocks:
        sys.exit(f"{report}: no path")
    found = []
    for block in blocks:
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"{report}: a path without a slack line")
        found.append((float(slack.group(1)), block))
    return found


def summary(block):
    start = re.search(r"^Startpoint: (.*)$", block, re.M).group(1).strip()
    end = re.search(r"^Endpoint: (.*)$", block, re.M).group(1).strip()
    group = re.search(r"^Path Group: (.*)$", block, re.M).group(1).strip()
    arrival = re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", block, re.M).group(1)
    required = re.search(r"^\s*(-?\d+\.\d+)\s+data required time", block, re.M).group(1)
    # Clock arrivals: the time at the launching and the capturing clock pins.
    clock_pins = re.findall(r"^.*\s(-?\d+\.\d+)\s+[\^v] (\S+/CLK|\S+/clk|\S+/[rw]clk) \(", block, re.M)
    # The data path runs from the launching clock pin to the data arrival line.
    data_part = block[:block.index("data arrival time")]
    if "(input port" in start and "input external delay" in data_part:
        data_part = data_part[data_part.index("input external delay"):]
    elif clock_pins:
        data_part = data_part[data_part.index(clock_pins[0][1]):]
    steps = []
    for line in data_part.splitlines()[1:]:
        match = re.match(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+)?(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v]) (\S+) \((\S+)\)", line)
        if match:
            steps.append((float(match.group(1)), match.group(4), match.group(5)))
    from_port = "(input port" in start
    if from_port:
        # A path from an input port has no launching register: its data starts at the input delay.
        launch = None
        capture = clock_pins[-1] if len(clock_pins) > 1 else None
    else:
        launch = clock_pins[0] if clock_pins else None
        capture = clock_pins[1] if len(clock_pins) > 1 else None
    lines = [f"  from {start}", f"  to   {end}", f"  group {group}"]
    if launch:
        lines.append(f"  launch clock at {launch[1]}: {float(launch[0]) * 1000:.1f} ps")
    if capture:
        lines.append(f"  capture clock at {capture[1]}: {float(capture[0]) * 1000:.1f} ps")
    lines.append(f"  data arrival {float(arrival) * 1000:.1f} ps, required {float(required) * 1000:.1f} ps")
    largest = sorted(steps, reverse=True)[:3]
    if largest:
        lines.append("  largest data-path steps: " + ", ".join(f"{name} ({cell}) {delay * 1000:.1f} ps" for delay, name, cell in largest))
    return lines


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    modes = sys.argv[2:] or ["func", "shift"]
    for mode in modes:
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            report = f"{out}/timing/{mode}/{corner}/{kind}.rpt"
            slack, block = min(paths(report), key=lambda item: item[0])
            print(f"worst {kind} path, mode {mode}, {corner}: slack {slack * 1000:+.1f} ps")
            print("\n".join(summary(block)))


if __name__ == "__main__":
    main()
