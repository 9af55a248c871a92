#!/usr/bin/env python3
"""Count the hold buffers of a layout by the share of the design that they serve.

usage: hold_shares.py [--max N] LAYOUT.def

With --max, the count is also a check: it fails when the layout has more than N hold buffers.

Hold buffers are the cells that hold repair names hold<N>. Each one is traced forward through other
hold buffers to the pins that its chain serves, and back to the first cell ahead of the chain. A
buffer counts as
  scan      when its chain ends on a scan flop's scan input (SI),
  macro     when it ends on a macro pin,
  seg_data  when the chain starts at the buffer of a seg_data input port, or at the port itself,
  other     otherwise.
A chain that serves several shares counts under the first that applies, in that order. The other
share is then split by where its chain starts: at another input port (by the port's prefix), or at a
cell, by the first register that the chain serves (logic where it serves none).
"""
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    except ValueError:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
        masters[match.group(1)] = match.group(2)
    pins_of = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", nets, re.M):
        pins_of[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    if not masters or not pins_of:
        sys.exit(f"{path}: empty COMPONENTS or NETS")
    return masters, pins_of


OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main():
    args = sys.argv[1:]
    limit = None
    if len(args) == 3 and args[0] == "--max":
        limit = int(args[1])
        args = args[2:]
    if len(args) != 1:
        sys.exit(__doc__)
    masters, pins_of = read_def(args[0])
    nets_of = defaultdict(dict)
    for net, pins in pins_of.items():
        for inst, pin in pins:
            nets_of[inst][pin] = net
    hold = [name for name in masters if re.fullmatch(r"hold\d+", name)]
    if not hold:
        sys.exit("no hold buffers (hold<N>) in the layout")

    def is_hold(inst):
        return inst in masters and re.fullmatch(r"hold\d+", inst) is not None

    def sinks(buffer):
        found = []
        todo = [buffer]
        seen = set()
        while todo:
            inst = todo.pop()
            if inst in seen:
                continue
            seen.add(inst)
            net = nets_of[inst].get("Y")
            if net is None:
                sys.exit(f"hold buffer {inst} has no output net")
            for load, pin in pins_of[net]:
                if load == inst:
                    continue
                if is_hold(load):
                    todo.append(load)
                else:
                    found.append((load, pin))
        return found

    def root(buffer):
        inst = buffer
        for _ in range(1000):
            net = nets_of[inst].get("A")
            if net is None:
                sys.exit(f"hold buffer {inst} has no input net")
            drivers = [(i, p) for i, p in pins_of[net] if i == "PIN" or (i != inst and p in OUTPUTS)]
            if not drivers:
                return ("?", "?")
            driver = drivers[0]
            if driver[0] != "PIN" and is_hold(driver[0]):
                inst = driver[0]
                continue
            return driver
        sys.exit(f"hold chain through {buffer} does not end")

    def port_of(driver):
        # Back through port buffers, repair buffers and inverters to an input port, if the chain
        # starts behind one.
        inst, pin = driver
        for _ in range(100):
            if inst == "PIN":
                return pin
            if not re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                return None
            net = nets_of[inst].get("A")
            if net is None:
                return None
            drivers = [(i, p) for i, p in pins_of[net] if i == "PIN" or (i != inst and p in OUTPUTS)]
            if not drivers:
                return None
            inst, pin = drivers[0]
        return None

    def register_of(served):
        # The register's name without its bit index and the suffix that synthesis gives.
        for inst, pin in served:
            if re.match(r"(SDF|DFF)", masters.get(inst, "")):
                name = inst.replace("\\", "")
                return re.sub(r"(\[\d+\])+", "", name.split("$")[0])
        return "logic"

    shares = Counter()
    others = Counter()
    for buffer in hold:
        served = sinks(buffer)
        if any(pin == "SI" for _, pin in served):
            share = "scan"
        elif any(masters.get(inst, "").startswith("fake") for inst, _ in served):
            share = "macro"
        else:
            port = port_of(root(buffer))
            share = "seg_data" if port is not None and port.startswith("seg_data") else "other"
            if share == "other":
                if port is not None:
                    others["port " + port.split("_")[0] + "_"] += 1
                else:
                    others["register " + register_of(served)] += 1
        shares[share] += 1
    total = sum(shares.values())
    print(f"hold buffers: {total}")
    for share in ("scan", "macro", "seg_data", "other"):
        print(f"  {share:9s} {shares[share]:6d}")
    for key, count in sorted(others.items(), key=lambda item: -item[1]):
        print(f"    other, {key:40s} {count:6d}")
    if limit is not None:
        if total > limit:
            sys.exit(f"FAIL {total} hold buffers, more than {limit}")
        print(f"PASS {total} hold buffers, at most {limit}")


if __name__ == "__main__":
    main()
