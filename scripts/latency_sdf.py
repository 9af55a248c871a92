#!/usr/bin/env python3
import argparse
import re
import sys

FIGURES = [
    ("grant_to_egress_cycles", "grant to first egress beat"),
    ("ingress_to_status_cycles", "last ingress beat to non-empty status"),
]

# Figures of the simulator's summary. Each pattern comes from the tool's make include and must find
# exactly one number in the log.
SUMMARY = [
    "sdf_cells", "sdf_cells_matched", "sdf_cells_not_found", "sdf_cell_type_mismatches",
    "path_delays", "path_delays_applied", "wire_delays", "wire_delays_applied", "wire_delays_unresolved",
    "timing_checks", "timing_checks_applied", "skipped", "parse_errors", "macros", "macros_matched",
    "violations",
]

# The bench runs at a resolution of 1 ps. A wire delay at an output port below half of that rounds to
# nothing, and the simulator counts it as not applied.
RESOLUTION_PS = 1.0

NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
MODEL = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", re.S | re.M)
SDF_CELL = re.compile(r"\(CELL\s*\(CELLTYPE\s+\"([^\"]*)\"\)\s*\(INSTANCE\s*([^)]*)\)")
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)")
SDF_NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
UNESCAPED_DIVIDER = re.compile(r"(?<!\\)/")


def sdf_name(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def netlist_instances(path):
    with open(path) as source:
        text = source.read()
    instances = {}
    for statement in text.split(";"):
        match = NETLIST_INSTANCE.match(statement)
        if match and match.group(1) not in NETLIST_KEYWORDS:
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def cells_without_inputs(path):
    with open(path) as source:
        text = source.read()
    return {name for name, body in MODEL.findall(text) if not re.search(r"\binput\b", body)}


def read_sdf(path):
    with open(path) as source:
        text = source.read()
    cells = SDF_CELL.findall(text)
    names = {sdf_name(instance) for _, instance in cells if instance.strip()}
    small_port_wires = 0
    for _, sink, values in SDF_INTERCONNECT.findall(text):
        if UNESCAPED_DIVIDER.search(sink):
            continue
        numbers = [abs(float(value)) for value in SDF_NUMBER.findall(values)]
        if numbers and max(numbers) < RESOLUTION_PS / 2:
            small_port_wires += 1
    return len(cells), names, small_port_wires


def read_summary(lines, patterns, failures):
    summary = {}
    for name in SUMMARY:
        if name not in patterns:
            failures.append(f"no pattern for {name}")
            continue
        found = [match.group(1) for line in lines for match in [re.search(patterns[name], line)] if match]
        if len(found) != 1:
            failures.append(f"cannot read {name} from the log: {len(found)} matches")
            continue
        summary[name] = int(found[0])
    return summary


def main():
    parser = argparse.ArgumentParser(description="judge one latency run with delays")
    parser.add_argument("--label", required=True, help="grade, corner and delay set, for the report")
    parser.add_argument("--period-ns", type=float, required=True, help="the period the bench must run at")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="cell models of the run")
    parser.add_argument("--macros", nargs="+", required=True, help="module names of the macros")
    parser.add_argument("--pattern", action="append", default=[], help="NAME=REGEX of the summary")
    args = parser.parse_args()

    patterns = {}
    for item in args.pattern:
        name, _, regex = item.partition("=")
        patterns[name] = regex

    failures = []
    with open(args.log, errors="replace") as source:
        lines = source.read().splitlines()
    if args.status != 0:
        failures.append(f"the simulator ended with status {args.status}")

    # BENCH RESULT AND FIGURES
    periods = re.findall(r"^test \w+, seed \d+, period ([\d.]+) ns", "\n".join(lines), re.M)
    if len(periods) != 1:
        failures.append(f"the bench stated {len(periods)} periods, expected one")
    elif abs(float(periods[0]) - args.period_ns) > 0.0005:
        failures.append(f"the bench ran at {periods[0]} ns, not at {args.period_ns} ns")
    results = [line for line in lines if line.startswith("BENCH ")]
    if results != ["BENCH PASS"]:
        failures.append(f"the bench did not pass: {results if results else 'no result line'}")
    figures = {}
    for name, text in FIGURES:
        values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
        if len(values) != 1 or not re.fullmatch(r"\d+", values[0]):
            failures.append(f"figure {name} ({text}) missing or not measured: {values}")
            continue
        figures[name] = int(values[0])
        print(f"latency {args.label}: {text} {values[0]} cycles")

    # ANNOTATION
    summary = read_summary(lines, patterns, failures)
    sdf_cells, sdf_names, small_port_wires = read_sdf(args.sdf)
    instances = netlist_instances(args.netlist)
    exempt = cells_without_inputs(args.models)
    missing = sorted(name for name, master in instances.items() if name not in sdf_names and master not in exempt)
    tie_cells = sum(1 for name, master in instances.items() if master in exempt)
    macros = sum(1 for master in instances.values() if master in args.macros)
    if missing:
        failures.append(f"{len(missing)} instances of the netlist have no delays in the SDF: {' '.join(missing[:5])}")
    if macros == 0:
        failures.append("the netlist has no macros")
    if len(summary) == len(SUMMARY):
        checks = [
            (summary["sdf_cells"] == sdf_cells, f"the simulator read {summary['sdf_cells']} of the SDF's {sdf_cells} cells"),
            (summary["sdf_cells_matched"] == summary["sdf_cells"] and summary["sdf_cells_not_found"] == 0
             and summary["sdf_cell_type_mismatches"] == 0,
             f"{summary['sdf_cells_matched']} of {summary['sdf_cells']} SDF cells matched, "
             f"{summary['sdf_cells_not_found']} not found, {summary['sdf_cell_type_mismatches']} of another type"),
            (summary["macros_matched"] == summary["macros"] == macros,
             f"{summary['macros_matched']} of {summary['macros']} macros annotated, the netlist has {macros}"),
            (summary["path_delays_applied"] == summary["path_delays"],
             f"{summary['path_delays_applied']} of {summary['path_delays']} path delays applied"),
            (summary["timing_checks_applied"] == summary["timing_checks"],
             f"{summary['timing_checks_applied']} of {summary['timing_checks']} timing checks applied"),
            (summary["wire_delays_unresolved"] == 0
             and summary["wire_delays"] - summary["wire_delays_applied"] <= small_port_wires,
             f"{summary['wire_delays_applied']} of {summary['wire_delays']} wire delays applied, "
             f"{summary['wire_delays_unresolved']} unresolved, {small_port_wires} at output ports below "
             f"{RESOLUTION_PS / 2} ps"),
            (summary["skipped"] == 0 and summary["parse_errors"] == 0,
             f"{summary['skipped']} SDF constructs skipped, {summary['parse_errors']} parse errors"),
        ]
        for good, text in checks:
            if not good:
                failures.append(text)
        print(f"annotation {args.label}: {summary['sdf_cells_matched']} of {summary['sdf_cells']} SDF cells on "
              f"{len(instances)} instances ({tie_cells} tie cells have no delays), {summary['macros_matched']} of "
              f"{macros} macros, {summary['path_delays_applied']} of {summary['path_delays']} path delays, "
              f"{summary['timing_checks_applied']} of {summary['timing_checks']} timing checks, "
              f"{summary['wire_delays_applied']} of {summary['wire_delays']} wire delays "
              f"({summary['wire_delays'] - summary['wire_delays_applied']} not applied, {small_port_wires} output port "
              f"wires below {RESOLUTION_PS / 2} ps)")

        # TIMING CHECKS
        # The checks only report, so a violation leaves the run's result as it was.
        print(f"timing checks {args.label}: {summary['violations']} violations")
        if summary["violations"] != 0:
            failures.append(f"{summary['violations']} timing check violations")

    for failure in failures:
        print(f"latency-sdf {args.label}: {failure}")
    if failures:
        print(f"latency-sdf {args.label}: FAIL, see {args.log}")
        sys.exit(1)
    print(f"latency-sdf {args.label}: PASS")


if __name__ == "__main__":
    main()
