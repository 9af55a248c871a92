#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

INTERFACES = ["seg_", "lnk_", "frm_", "sch_", "reg_", "scan_"]

# The functional branch of the clock period and of the port budgets. Each must be found exactly once.
PERIOD_PATTERN = re.compile(r'(if \{\$mode eq "func"\} \{\n[ \t]*set period )(\d+)(\n)')
BUDGET_PATTERN = re.compile(r'(if \{\$mode eq "func"\} \{\n[ \t]*set budgets \{)([^}]*)(\}\n)')


def fail(message):
    sys.exit(f"speed grade: {message}")


def found_once(text, pattern, what):
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"the {what} pattern is found {len(matches)} times in the constraints, expected exactly once")
    return matches[0]


# SDC
# A copy of the functional constraints at another period, with each port budget at the same share of
# the period.
def derive_sdc(arguments):
    source = Path(arguments.sdc).read_text()
    period = found_once(source, PERIOD_PATTERN, "period")
    budget = found_once(source, BUDGET_PATTERN, "budget")
    if budget.start() < period.end():
        fail("the budgets come before the clock in the constraints, expected them after it")
    old_period = int(period.group(2))
    words = budget.group(2).split()
    if words[0::2] != INTERFACES or not all(word.isdigit() for word in words[1::2]):
        fail(f"the budget dictionary is '{budget.group(2)}', expected a budget for each of {' '.join(INTERFACES)}")
    budgets = {prefix: (int(value), round(int(value) * arguments.period / old_period))
               for prefix, value in zip(words[0::2], words[1::2])}
    pairs = " ".join(f"{prefix} {new}" for prefix, (old, new) in budgets.items())

    text = source[:period.start(2)] + str(arguments.period) + source[period.end(2):budget.start(2)] + pairs + \
        source[budget.end(2):]
    before = source.splitlines()
    after = text.splitlines()
    changed = [number + 1 for number, (old, new) in enumerate(zip(before, after)) if old != new]
    expected = {source.count("\n", 0, period.start(2)) + 1, source.count("\n", 0, budget.start(2)) + 1}
    if len(before) != len(after) or not set(changed) <= expected:
        fail(f"the substitution changed lines {changed}, expected only {sorted(expected)}")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"period {old_period} -> {arguments.period} ps")
    for prefix, (old, new) in budgets.items():
        print(f"budget {prefix:6s}{old:5d} -> {new:5d} ps, {100.0 * new / arguments.period:.1f}% of the period")
    print(f"constraints: {arguments.out}")


# TIMING FOLDERS
def read_summary(folder):
    path = Path(folder) / "summary.tsv"
    if not path.is_file():
        fail(f"no timing summary {path}")
    summary = {}
    for line in path.read_text().splitlines():
        key, value = line.split("\t", 1)
        summary.setdefault(key, []).append(value)
    return {key: values[0] if len(values) == 1 else values for key, values in summary.items()}


def read_rows(path):
    if not Path(path).is_file():
        fail(f"no table {path}")
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def split_paths(text, source):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", "\n" + text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            fail(f"{source}: a path without a slack line")
        paths.append((float(slack.group(1)), block))
    return paths


def read_paths(path):
    if not Path(path).is_file():
        fail(f"no path report {path}")
    return split_paths(Path(path).read_text(), path)


# PATH STEPS
# A line of a path report with input pins: an output pin (fanout and capacitance given) is a cell's
# delay, an input pin a wire's.
LINE = re.compile(r"^((?:\s+-?\d+(?:\.\d+)?)+)\s+[\^v] (\S+) \((\S+)\)\s*$")


def path_steps(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    data = block[:block.index("data arrival time")].splitlines()
    begin = None
    for at, line in enumerate(data):
        if "input external delay" in line or re.search(rf" {re.escape(start)}/\S+ \(", line):
            begin = at + 1
            break
    if begin is None:
        fail(f"the data path of {start} is not found in its report")
    steps = []
    for line in data[begin:]:
        match = LINE.match(line)
        if not match:
            continue
        numbers = match.group(1).split()
        pin, master = match.group(2), match.group(3)
        delay = float(numbers[-2])
        if master in ("in", "out"):
            kind = "port"
        elif len(numbers) >= 5:
            kind = "cell"
        else:
            kind = "wire"
        steps.append((kind, delay, pin, master))
    return steps


def step_label(step):
    kind, delay, pin, master = step
    if kind == "port":
        return f"port ``{pin}``"
    if kind == "wire":
        return f"wire to ``{pin}``"
    return f"``{pin.rsplit('/', 1)[0]}`` ({master.replace('_ASAP7_75t', '')})"


def path_figures(block):
    steps = path_steps(block)
    largest = sorted(steps, key=lambda step: -step[1])[:3]
    return {
        "start": re.search(r"^Startpoint: (\S+)", block, re.M).group(1),
        "end": re.search(r"^Endpoint: (\S+)", block, re.M).group(1),
        "cells": sum(step[1] for step in steps if step[0] == "cell"),
        "wires": sum(step[1] for step in steps if step[0] == "wire"),
        "levels": sum(1 for step in steps if step[0] == "cell"),
        "largest": "; ".join(f"{step_label(step)} {step[1]:.1f}" for step in largest),
    }


# LIBERTY
# A small reader of Liberty groups: each group is (name, arguments, attributes, subgroups).
TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    at = 0

    def group(name, arguments):
        nonlocal at
        attributes = {}
        children = []
        while at < len(tokens) and tokens[at] != "}":
            key = tokens[at]
            at += 1
            if tokens[at] == ":":
                attributes[key] = tokens[at + 1].strip('"')
                at += 2
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
            elif tokens[at] == "(":
                close = tokens.index(")", at)
                values = [token.strip('"') for token in tokens[at + 1:close] if token != ","]
                at = close + 1
                if at < len(tokens) and tokens[at] == "{":
                    at += 1
                    children.append(group(key, values))
                    at += 1
                else:
                    attributes[key] = values
                    if at < len(tokens) and tokens[at] == ";":
                        at += 1
        return (name, arguments, attributes, children)

    return group("root", [])


def macro_arcs(path):
    root = liberty_groups(Path(path).read_text())
    library = root[3][0]
    unit = {"1ns": 1000.0, "1ps": 1.0}[library[2]["time_unit"]]
    cell = next(child for child in library[3] if child[0] == "cell")
    arcs = {}
    for pin in cell[3]:
        if pin[0] not in ("pin", "bus"):
            continue
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            values = []
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    values += [float(number) * unit for row in table[2]["values"] for number in row.split(",")]
            if values:
                low, high = arcs.get(kind, (min(values), max(values)))
                arcs[kind] = (min(low, min(values)), max(high, max(values)))
    return cell[1][0], arcs


# TABLES
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def total(value):
    return "0" if value == 0 else f"{value:.1f}"


def group_title(group):
    kind, _, name = group.partition(" ")
    return f"{kind} ``{name}``" if kind in ("input", "output", "register") else group


def group_order(group):
    kind, _, name = group.partition(" ")
    rank = {"input": 0, "output": 1, "register": 2, "into": 3, "out": 4}[kind]
    return (rank, INTERFACES.index(name) if name in INTERFACES else len(INTERFACES), name)


def signoff_slacks(folder, corner, side):
    facts = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    if not facts.is_file():
        fail(f"no sign-off timing facts at {facts}")
    worst = None
    slacks = {}
    for line in facts.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "worst" and words[1] == side:
            worst = float(words[2]) * 1000.0
        elif words[0] == "slack" and words[1] == side:
            slacks[words[5]] = float(words[4]) * 1000.0
    if worst is None or not slacks:
        fail(f"{facts} gives no {side} slacks")
    return worst, slacks


# REPORT
# The timing folders of the study's period and of the committed one, each with SS and FF, and the
# sign-off run whose figures the committed one must reproduce.
def tables(arguments):
    corners = ("SS", "FF")
    study = {corner: Path(arguments.study) / corner for corner in corners}
    reference = {corner: Path(arguments.reference) / corner for corner in corners}
    summaries = {}
    for which, folders in (("study", study), ("reference", reference)):
        for corner in corners:
            summaries[(which, corner)] = read_summary(folders[corner])
    period = float(summaries[("study", "SS")]["period"])
    committed = float(summaries[("reference", "SS")]["period"])
    sections = []

    # Reproduction of sign-off's figures at the committed period.
    rows = []
    mismatch = []
    for corner, check, side in (("SS", "setup", "max"), ("FF", "hold", "min"), ("SS", "hold", "min"),
                                ("FF", "setup", "max")):
        ours = float(summaries[("reference", corner)][f"{check}_wns"])
        theirs, slacks = signoff_slacks(arguments.signoff, corner, side)
        endpoints = {row["end"]: float(row["slack"]) for row in read_rows(reference[corner] / f"{check}_endpoints.tsv")}
        missing = set(slacks) ^ set(endpoints)
        differences = [endpoints[end] - slacks[end] for end in set(slacks) & set(endpoints)]
        rows.append([f"{check} at {corner}", f"{ours:+.2f}", f"{theirs:+.2f}", f"{ours - theirs:+.2f}",
                     f"{len(endpoints):,}", f"{len(missing)}", f"{sum(abs(value) > 1.0 for value in differences):,}",
                     f"{min(differences):+.1f} to {max(differences):+.1f}"])
        if abs(ours - theirs) > arguments.tolerance or missing:
            mismatch.append(f"{check} at {corner}: {ours:.2f} against {theirs:.2f} ps, {len(missing)} endpoints "
                            "not in both")
    sections.append((f"Reproduction at {committed:.0f} ps", rst_table(
        ["Check", "Worst slack here (ps)", "Sign-off (ps)", "Difference (ps)", "Endpoints", "Not in both",
         "Endpoints over 1 ps apart", "Endpoint differences (ps)"], rows)))
    if mismatch:
        print(sections[-1][1])
        fail(f"the reproduction is more than {arguments.tolerance} ps from sign-off: {'; '.join(mismatch)}")

    # Totals at both periods.
    setup = {which: read_rows((study if which == "study" else reference)["SS"] / "setup_endpoints.tsv")
             for which in ("reference", "study")}
    hold = {which: read_rows((study if which == "study" else reference)["FF"] / "hold_endpoints.tsv")
            for which in ("reference", "study")}
    rows = []
    for label, figure in (
            ("Setup WNS at SS (ps)", lambda which: f"{float(summaries[(which, 'SS')]['setup_wns']):+.1f}"),
            ("Setup TNS at SS (ps)", lambda which: total(float(summaries[(which, 'SS')]['setup_tns']))),
            ("Failing setup endpoints at SS", lambda which: f"{sum(float(row['slack']) < 0 for row in setup[which]):,}"),
            (f"Setup endpoints under {arguments.margin:.0f} ps at SS",
             lambda which: f"{sum(float(row['slack']) < arguments.margin for row in setup[which]):,}"),
            ("Setup endpoints", lambda which: f"{len(setup[which]):,}"),
            ("Hold WNS at FF (ps)", lambda which: f"{float(summaries[(which, 'FF')]['hold_wns']):+.1f}"),
            ("Hold TNS at FF (ps)", lambda which: total(float(summaries[(which, 'FF')]['hold_tns']))),
            ("Failing hold endpoints at FF", lambda which: f"{sum(float(row['slack']) < 0 for row in hold[which]):,}"),
            ("Hold WNS at SS (ps)", lambda which: f"{float(summaries[(which, 'SS')]['hold_wns']):+.1f}")):
        rows.append([label, figure("reference"), figure("study")])
    sections.append(("Totals", rst_table(["Figure", f"{committed:.0f} ps", f"{period:.0f} ps"], rows)))

    # Setup endpoints by group.
    groups = {}
    for row in setup["study"]:
        groups.setdefault(row["group"], []).append(float(row["slack"]))
    rows = []
    for group in sorted(groups, key=group_order):
        slacks = groups[group]
        failing = [slack for slack in slacks if slack < 0]
        rows.append([group_title(group), f"{len(slacks):,}", f"{len(failing):,}", total(sum(failing)),
                     f"{sum(slack < arguments.margin for slack in slacks):,}", f"{min(slacks):+.1f}"])
    sections.append((f"Setup endpoints by group at SS, {period:.0f} ps", rst_table(
        ["Group", "Endpoints", "Failing", "TNS (ps)", f"Under {arguments.margin:.0f} ps", "Worst (ps)"], rows)))

    # The ten worst setup paths.
    rows = []
    for slack, block in sorted(read_paths(study["SS"] / "setup_worst.rpt"), key=lambda path: path[0])[:10]:
        figures = path_figures(block)
        rows.append([f"{slack:+.1f}", f"``{figures['start']}``", f"``{figures['end']}``", str(figures["levels"]),
                     f"{figures['cells']:.0f} / {figures['wires']:.0f}", figures["largest"]])
    sections.append((f"Ten worst setup paths at SS, {period:.0f} ps", rst_table(
        ["Slack (ps)", "Start", "End", "Cells", "Cells / wires (ps)", "Largest steps (ps)"], rows)))

    # The worst path of each group under the margin.
    rows = []
    text = (study["SS"] / "setup_groups.rpt").read_text() if (study["SS"] / "setup_groups.rpt").is_file() else ""
    for chunk in re.split(r"^Group: ", text, flags=re.M)[1:]:
        group, _, report = chunk.partition("\n")
        paths = split_paths(report, f"group {group}")
        if not paths:
            fail(f"no path in the report of the group {group}")
        slack, block = paths[0]
        if slack >= arguments.margin:
            continue
        figures = path_figures(block)
        rows.append([group_title(group), f"{slack:+.1f}", f"``{figures['start']}`` to ``{figures['end']}``",
                     str(figures["levels"]), f"{figures['cells']:.0f} / {figures['wires']:.0f}", figures["largest"]])
    rows.sort(key=lambda row: float(row[1]))
    sections.append((f"Worst path of each group under {arguments.margin:.0f} ps at SS, {period:.0f} ps", rst_table(
        ["Group", "Slack (ps)", "Path", "Cells", "Cells / wires (ps)", "Largest steps (ps)"], rows)))

    # Macros against the cycle.
    timed = read_rows(study["SS"] / "macro_outputs.tsv")
    libraries = summaries[("study", "SS")].get("macro_liberty", [])
    rows = []
    for library in ([libraries] if isinstance(libraries, str) else libraries):
        cell, arcs = macro_arcs(library)
        if "rising_edge" not in arcs or "setup_rising" not in arcs:
            fail(f"{library}: no clock-to-output or setup arc")
        output = arcs["rising_edge"]
        setup_check = arcs["setup_rising"][1]
        as_timed = [float(row["clock_to_output"]) for row in timed if row["master"] == cell]
        if not as_timed:
            fail(f"no timed output of a {cell} macro")
        span = f"{output[1]:.0f}" if output[0] == output[1] else f"{output[0]:.0f} to {output[1]:.0f}"
        rows.append([f"``{cell}``", str(len(as_timed)), span, f"{max(as_timed):.1f}", f"{setup_check:.0f}",
                     f"{arcs.get('hold_rising', (0, 0))[1]:.0f}",
                     f"{100.0 * (max(as_timed) + setup_check) / period:.1f}%"])
    sections.append((f"Macros against the {period:.0f} ps cycle", rst_table(
        ["Macro", "Count", "Clock to output, Liberty (ps)", "As timed at SS (ps)", "Setup (ps)", "Hold (ps)",
         "Output and setup of the cycle"], rows)))

    # Clock tree.
    rows = []
    for corner in corners:
        pins = read_rows(study[corner] / "clock_pins.tsv")
        for kind in ("register", "macro"):
            late = [float(row["late"]) for row in pins if row["kind"] == kind]
            early = [float(row["early"]) for row in pins if row["kind"] == kind]
            if not late:
                fail(f"no {kind} clock pins at {corner}")
            rows.append([f"{kind} clock pins, {corner}", f"{len(late):,}", f"{statistics.mean(late):.1f}",
                         f"{min(late):.1f}", f"{max(late):.1f}", f"{max(late) - min(late):.1f}",
                         f"{statistics.pstdev(late):.1f}", f"{statistics.mean(early):.1f}"])
    sections.append(("Clock arrival", rst_table(
        ["Pins", "Count", "Late mean (ps)", "Late min (ps)", "Late max (ps)", "Spread (ps)", "Deviation (ps)",
         "Early mean (ps)"], rows)))

    # Hold at FF.
    rows = []
    for slack, block in sorted(read_paths(study["FF"] / "hold_worst.rpt"), key=lambda path: path[0])[:5]:
        figures = path_figures(block)
        rows.append([f"{slack:+.1f}", f"``{figures['start']}``", f"``{figures['end']}``", figures["largest"]])
    sections.append((f"Worst hold paths at FF, {period:.0f} ps", rst_table(
        ["Slack (ps)", "Start", "End", "Largest steps (ps)"], rows)))

    # Pulse width and period.
    rows = []
    for corner in corners:
        report = study[corner] / "pulse_width.rpt"
        text = report.read_text() if report.is_file() else ""
        for match in re.finditer(r"^(\S+)(?: \((high|low)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)",
                                 text, re.M):
            check = "pulse width" if match.group(2) else "period"
            rows.append([f"{check}, {corner}", f"``{match.group(1)}``", match.group(3), match.group(4), match.group(5)])
    sections.append(("Pulse width and period", rst_table(["Check", "Pin", "Required (ps)", "Actual (ps)",
                                                          "Slack (ps)"], rows)))

    empty = [title for title, table in sections if table.count("   * - ") < 2]
    if empty:
        fail(f"empty report sections: {', '.join(empty)}")
    lines = [f"Generated by ``{arguments.command}`` from {arguments.reference} (committed constraints) and "
             f"{arguments.study} (derived constraints), with sign-off's timing in {arguments.signoff}.", ""]
    for title, table in sections:
        lines += [title, "-" * len(title), "", table]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    for title, table in sections[:2]:
        cells = [line[7:] for line in table.splitlines() if line.startswith(("   * - ", "     - "))]
        width = len(table.split("   * - ")[1].splitlines())
        print(title)
        for at in range(0, len(cells), width):
            print("  " + " | ".join(cells[at:at + width]))
    print(f"report: {out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc")
    sdc.add_argument("out")
    sdc.add_argument("--period", type=int, required=True)
    report = commands.add_parser("tables")
    report.add_argument("out")
    report.add_argument("--study", required=True)
    report.add_argument("--reference", required=True)
    report.add_argument("--signoff", required=True)
    report.add_argument("--margin", type=float, default=70.0)
    report.add_argument("--tolerance", type=float, default=1.0)
    report.add_argument("--command", default="make speed-grade")
    arguments = parser.parse_args()
    if arguments.action == "sdc":
        derive_sdc(arguments)
    else:
        tables(arguments)


if __name__ == "__main__":
    main()
