#!/usr/bin/env python3
"""Hold detailed routing to a global route without excesses.

usage: route_start.py --command P --global P --detailed P --excess P --clean P --message P
                      --statement P [--known P ...] LOG...

The flow's rule is that detailed routing starts from a global route in which no gcell edge exceeds
its adjusted capacity. In each stage log, every start of detailed routing is traced back to the last
global route before it. The output of that global route runs from the end of the command before it to
its own end. It must say either how many edges exceed their capacity, which then must be none, or
that the route found no excess. The router says nothing of a route that leaves no excess where no
earlier route left congestion markers either, so the flow states the markers that the database holds
right after each global route: its statement that there are none, between the route's end and the
next command's, counts as saying that the route found no excess. The check fails on any excess, on
output that says neither, on a message of the router that it does not know, and on a log without a
start of detailed routing or without a global route before one: a log that cannot be read this way is
no pass.

The patterns come from the layout tool's make include:
  --command   the line that ends any command of the layout tool
  --global    the line that ends a global route (a command line too)
  --detailed  the line that starts detailed routing
  --excess    the line that reports excesses, with the number of gcell edges as its first group
  --clean     the line that says that the route found no excess
  --message   any message of the global router
  --known     a message of the global router that says nothing of excesses (repeatable)
  --statement the flow's line after a global route that says that the layout holds no congestion
              marker
"""
import argparse
import re
import sys


def check_log(path, patterns):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"], []
    command, global_route, detailed, excess, clean, message, statement, known = patterns
    problems = []
    figures = []
    ends = [index for index, line in enumerate(lines) if command.search(line)]
    # A detailed route may tell its start more than once; its start is the first line after the
    # command before it.
    starts = {}
    for index, line in enumerate(lines):
        if detailed.search(line):
            previous = [end for end in ends if end < index]
            starts.setdefault(previous[-1] if previous else -1, index)
    if not starts:
        return [f"{path}: no start of detailed routing"], []
    for start in starts.values():
        routes = [index for index in ends if index < start and global_route.search(lines[index])]
        if not routes:
            problems.append(f"{path}:{start + 1}: no global route before detailed routing")
            continue
        last = routes[-1]
        before = [index for index in ends if index < last]
        first = before[-1] + 1 if before else 0
        edges = 0
        counted = False
        for number, line in enumerate(lines[first:last], first + 1):
            match = excess.search(line)
            if match:
                edges += int(match.group(1))
                counted = True
            elif clean.search(line):
                counted = True
            elif message.search(line) and not any(pattern.search(line) for pattern in known):
                problems.append(f"{path}:{number}: a message of the global router that this check "
                                f"does not read: {line.strip()}")
        after = [index for index in ends if index > last] + [start]
        for line in lines[last + 1:min(after)]:
            if statement.search(line):
                counted = True
        if not counted:
            problems.append(f"{path}:{start + 1}: the global route before detailed routing (lines "
                            f"{first + 1} to {last + 1}) says neither its excesses nor that it has none")
            continue
        figures.append(f"{path}:{start + 1}: detailed routing starts from a global route with {edges} "
                       f"gcell edges over capacity (lines {first + 1} to {last + 1})")
        if edges:
            problems.append(f"{path}:{start + 1}: {edges} gcell edges over capacity where detailed "
                            f"routing starts")
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--command", required=True)
    parser.add_argument("--global", dest="global_route", required=True)
    parser.add_argument("--detailed", required=True)
    parser.add_argument("--excess", required=True)
    parser.add_argument("--clean", required=True)
    parser.add_argument("--message", required=True)
    parser.add_argument("--statement", required=True)
    parser.add_argument("--known", action="append", default=[])
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    patterns = [re.compile(text) for text in (args.command, args.global_route, args.detailed, args.excess,
                                              args.clean, args.message, args.statement)]
    patterns.append([re.compile(text) for text in args.known])
    if patterns[3].groups < 1:
        sys.exit("route_start.py: the excess pattern needs a group for the number of edges")
    failed = False
    for path in args.logs:
        problems, figures = check_log(path, patterns)
        for line in figures:
            print(line)
        for line in problems:
            print(f"FAIL {line}")
            failed = True
    if failed:
        sys.exit(1)
    print("route-start: every detailed route starts from a global route without excesses")


if __name__ == "__main__":
    main()
