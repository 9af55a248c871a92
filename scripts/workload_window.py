#!/usr/bin/env python3
import argparse
import re
import sys

# The specification's 230 Gb/s at 900 MHz, which scales with the clock.
RATE_GBPS = 230.0
RATE_PERIOD_NS = 1.111


def figures(path):
    values = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) ([-\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            match = re.match(r"test \w+, seed \d+, period ([\d.]+) ns", line)
            if match:
                values["period_ns"] = float(match.group(1))
    for name in ("period_ns", "window_start_ns", "window_end_ns", "ingress_gbps", "egress_gbps"):
        if name not in values:
            sys.exit(f"{path}: the workload run printed no {name}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("window_file")
    parser.add_argument("--period-ns", type=float, required=True, help="the period the bench must run at")
    parser.add_argument("--reference", help="log of the run that chose the window")
    arguments = parser.parse_args()
    values = figures(arguments.log)
    if abs(values["period_ns"] - arguments.period_ns) > 0.0005:
        sys.exit(f"{arguments.log}: the bench ran at {values['period_ns']} ns, not {arguments.period_ns} ns")
    rate = RATE_GBPS * RATE_PERIOD_NS / arguments.period_ns
    for name in ("ingress_gbps", "egress_gbps"):
        if values[name] < rate:
            sys.exit(f"{arguments.log}: {name} is {values[name]}, below {rate:.1f}")

    # The netlist run must measure the same window as the run that chose it.
    if arguments.reference:
        reference = figures(arguments.reference)
        for name in ("window_start_ns", "window_end_ns"):
            if values[name] != reference[name]:
                sys.exit(f"{name} is {values[name]} here and {reference[name]} in {arguments.reference}")

    # The run is cut 2 ns after the window, once the figures of its last edge are printed.
    start_ps = round(values["window_start_ns"] * 1000)
    end_ps = round(values["window_end_ns"] * 1000)
    with open(arguments.window_file, "w") as window:
        window.write(f"{start_ps} {end_ps + 2000}\n")
    print(f"workload window {start_ps} ps to {end_ps} ps at {values['period_ns']} ns, "
          f"{values['ingress_gbps']} Gb/s in, {values['egress_gbps']} Gb/s out")


if __name__ == "__main__":
    main()
