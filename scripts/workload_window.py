#!/usr/bin/env python3
import re
import sys

RATE_GBPS = 230.0


def figures(path):
    values = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) ([-\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    for name in ("window_start_ns", "window_end_ns", "ingress_gbps", "egress_gbps"):
        if name not in values:
            sys.exit(f"{path}: the workload run printed no {name}")
    return values


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: workload_window.py LOG WINDOW_FILE [REFERENCE_LOG]")
    values = figures(sys.argv[1])
    for name in ("ingress_gbps", "egress_gbps"):
        if values[name] < RATE_GBPS:
            sys.exit(f"{sys.argv[1]}: {name} is {values[name]}, below {RATE_GBPS}")

    # The netlist run must measure the same window as the run that chose it.
    if len(sys.argv) == 4:
        reference = figures(sys.argv[3])
        for name in ("window_start_ns", "window_end_ns"):
            if values[name] != reference[name]:
                sys.exit(f"{name} is {values[name]} here and {reference[name]} in {sys.argv[3]}")

    # The run is cut 2 ns after the window, once the figures of its last edge are printed.
    start_ps = round(values["window_start_ns"] * 1000)
    end_ps = round(values["window_end_ns"] * 1000)
    with open(sys.argv[2], "w") as window:
        window.write(f"{start_ps} {end_ps + 2000}\n")
    print(f"workload window {start_ps} ps to {end_ps} ps, "
          f"{values['ingress_gbps']} Gb/s in, {values['egress_gbps']} Gb/s out")


if __name__ == "__main__":
    main()
