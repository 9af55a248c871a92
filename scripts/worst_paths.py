#!/usr/bin/env python3
"""Quote the worst paths and the worst setup endpoints of sign-off runs.

usage: worst_paths.py SIGNOFF_OUT [SIGNOFF_OUT ...] [--modes func shift] [--endpoints 20] [--steps 5]

Each SIGNOFF_OUT is the output folder of one level's run, and is quoted in turn.

For each mode, from SIGNOFF_OUT/timing/MODE/SS/setup.rpt and SIGNOFF_OUT/timing/MODE/FF/hold.rpt as the
sign-off command writes them, the path with the least slack is quoted: start and end points, path
group, slack, the clock arrival at the launching and the capturing pin, data arrival and required time,
and the largest steps of the data path with their cells. A path from an input port is launched by the
port's reference pin and a path to an output port is captured by it, plus the external delay.

From SIGNOFF_OUT/timing/MODE/SS/sta.tsv, the endpoint slacks of the same run, the worst setup endpoints
are listed and counted in groups, in this order of precedence:
- inputs, by interface (the port's prefix), for a path that starts at an input port;
- outputs, by interface, for a path that ends at an output port;
- into macros, for a path that ends at an SRAM macro's pin;
- out of macros, for a path that starts at a macro's pin;
- register to register, by unit (the first level of the endpoint's instance name).

A missing or unreadable report, a report without paths, a path or slack line that does not parse, and
a worst endpoint that does not match the worst path of setup.rpt all stop the script with status 1.
"""
import argparse
import re
import sys

INTERFACES = ("seg_", "lnk_", "frm_", "sch_", "reg_", "scan_")
KINDS = ("inputs", "outputs", "register to register", "into macros", "out of macros")
PIN_DELAY = re.compile(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+[\^v]?\s*(?:input|output) external delay")
PIN_LINE = re.compile(r"^[\s\d.]*?(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v]) (\S+) \((\S+)\)\s*$")


def fail(message):
    print(f"worst paths: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# PATH REPORTS

def paths(report):
    text = read(report)
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        fail(f"{report}: no path")
    found = []
    for block in blocks:
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            fail(f"{report}: a path without a slack line")
        found.append((float(slack.group(1)), block))
    return found


def field(block, pattern, report):
    match = re.search(pattern, block, re.M)
    if not match:
        fail(f"{report}: no line matching '{pattern}' in the worst path")
    return match.group(1).strip()


def pin_lines(lines):
    rows = []
    for number, line in enumerate(lines):
        match = PIN_LINE.match(line)
        if match:
            rows.append((number, float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0]


def summary(block, report, steps_shown):
    start = field(block, r"^Startpoint: (\S+)", report)
    end = field(block, r"^Endpoint: (\S+)", report)
    group = field(block, r"^Path Group: (.*)$", report)
    slack = float(field(block, r"^\s*(-?\d+\.\d+)\s+slack \(", report))
    arrival = float(field(block, r"^\s*(-?\d+\.\d+)\s+data arrival time", report))
    required = float(field(block, r"^\s*(-?\d+\.\d+)\s+data required time", report))
    lines = block.splitlines()
    arrival_line = next(number for number, line in enumerate(lines) if "data arrival time" in line)
    launch_part = lines[:arrival_line]
    capture_part = lines[arrival_line + 1:]
    header = block[:block.index("Path Group:")]
    from_port = "(input port" in header.split("Endpoint:")[0]
    to_port = "(output port" in header.split("Endpoint:")[1]

    # Launch: the start register's clock pin, or the port's reference pin ahead of its input delay.
    launch_rows = pin_lines(launch_part)
    if from_port:
        external = next((number for number, line in enumerate(launch_part) if "input external delay" in line), None)
        if external is None:
            fail(f"{report}: a path from an input port without its input delay")
        clock_rows = [row for row in launch_rows if row[0] < external]
        data_rows = [row for row in launch_rows if row[0] > external]
        delay = float(PIN_DELAY.match(launch_part[external]).group(1))
        launch = (f"reference {clock_rows[-1][3]}", clock_rows[-1][2], delay) if clock_rows else None
    else:
        own = [row for row in launch_rows if instance(row[3]) == start]
        if not own:
            fail(f"{report}: the start point {start} has no clock pin in the worst path")
        launch = (own[0][3], own[0][2], None)
        data_rows = [row for row in launch_rows if row[0] > own[0][0]]

    # Capture: the end register's clock pin, or the port's reference pin ahead of its output delay.
    capture_rows = pin_lines(capture_part)
    if to_port:
        external = next((number for number, line in enumerate(capture_part) if "output external delay" in line), None)
        if external is None:
            fail(f"{report}: a path to an output port without its output delay")
        clock_rows = [row for row in capture_rows if row[0] < external]
        delay = float(PIN_DELAY.match(capture_part[external]).group(1))
        capture = (f"reference {clock_rows[-1][3]}", clock_rows[-1][2], -delay) if clock_rows else None
    else:
        own = [row for row in capture_rows if instance(row[3]) == end]
        capture = (own[-1][3], own[-1][2], None) if own else None

    text = [f"  from {start}", f"  to   {end}", f"  group {group}, slack {slack * 1000:+.1f} ps"]
    for name, clock in (("launch", launch), ("capture", capture)):
        if clock and clock[2] is not None:
            text.append(f"  {name} clock at {clock[0]}: {clock[1] * 1000:.1f} ps, external delay {clock[2] * 1000:+.1f} ps")
        elif clock:
            text.append(f"  {name} clock at {clock[0]}: {clock[1] * 1000:.1f} ps")
    if not launch:
        text.append("  launch clock: none (ideal edge)")
    if not capture:
        text.append("  capture clock: none (a bound without a capturing register)")
    text.append(f"  data arrival {arrival * 1000:.1f} ps, required {required * 1000:.1f} ps")
    largest = sorted(data_rows, key=lambda row: row[1], reverse=True)[:steps_shown]
    if not largest:
        fail(f"{report}: the worst path has no data-path step")
    text.append(f"  largest data-path steps, of {len(data_rows)}:")
    for row in largest:
        text.append(f"    {row[1] * 1000:6.1f} ps  {row[3]} ({row[4]})")
    return text


# ENDPOINT SLACKS

def endpoint_table(path):
    slacks = []
    macros = set()
    ports = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: a slack line with {len(fields)} fields")
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: a slack that is not a number: {fields[4]}")
            if fields[1] == "max":
                slacks.append((value, fields[5], fields[6]))
        elif fields[0] == "macro_pin":
            macros.add(instance(fields[1]))
        elif fields[0] == "port":
            ports[fields[1]] = fields[2]
    if not slacks:
        fail(f"{path}: no setup slack")
    if not ports:
        fail(f"{path}: no port")
    if not macros:
        fail(f"{path}: no macro pin")
    return sorted(slacks), macros, ports


def interface(port):
    base = port.split("[")[0]
    return next((prefix for prefix in INTERFACES if base.startswith(prefix)), base)


def classify(endpoint, startpoint, macros, ports):
    if ports.get(startpoint) == "input":
        return "inputs", interface(startpoint)
    if ports.get(endpoint) == "output":
        return "outputs", interface(endpoint)
    if "/" in endpoint and instance(endpoint) in macros:
        return "into macros", instance(endpoint)
    if "/" in startpoint and instance(startpoint) in macros:
        return "out of macros", instance(startpoint)
    return "register to register", endpoint.split(".")[0].split("/")[0]


def quote_run(out, arguments):
    for mode in arguments.modes:
        worst_setup = None
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            report = f"{out}/timing/{mode}/{corner}/{kind}.rpt"
            slack, block = min(paths(report), key=lambda item: item[0])
            if kind == "setup":
                worst_setup = slack
            print(f"worst {kind} path, mode {mode}, {corner}, from {report}")
            print("\n".join(summary(block, report, arguments.steps)))

        table = f"{out}/timing/{mode}/SS/sta.tsv"
        slacks, macros, ports = endpoint_table(table)
        if abs(slacks[0][0] - worst_setup) > 0.0001:
            fail(f"{table}: the worst endpoint slack {slacks[0][0]:.4f} ns is not the worst path's {worst_setup:.4f} ns")
        worst = slacks[:arguments.endpoints]
        print(f"{len(worst)} worst setup endpoints, mode {mode}, SS, of {len(slacks)}, from {table}")
        groups = {}
        for slack, endpoint, startpoint in worst:
            kind, part = classify(endpoint, startpoint, macros, ports)
            groups.setdefault(kind, {}).setdefault(part, []).append(slack)
        print(f"  {'group':40} {'endpoints':>9} {'worst':>10}")
        for kind in KINDS:
            values = [slack for part in groups.get(kind, {}).values() for slack in part]
            worst_text = f"{min(values) * 1000:+8.1f} ps" if values else "       -"
            print(f"  {kind:40} {len(values):9d} {worst_text:>11}")
            for part, part_values in sorted(groups.get(kind, {}).items(), key=lambda item: min(item[1])):
                if part:
                    print(f"    {part:38} {len(part_values):9d} {min(part_values) * 1000:+8.1f} ps")
        print(f"  {'slack':>10}  endpoint  (start point)")
        for slack, endpoint, startpoint in worst:
            print(f"  {slack * 1000:+7.1f} ps  {endpoint}  ({startpoint})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outs", nargs="+", help="the output folder of each level's sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--endpoints", type=int, default=20)
    parser.add_argument("--steps", type=int, default=5)
    arguments = parser.parse_args()

    for out in arguments.outs:
        print(f"== sign-off run {out}")
        quote_run(out, arguments)


if __name__ == "__main__":
    main()
