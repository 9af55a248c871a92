#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
OUTPUT = re.compile(r"\boutput\b(?:\s+(?:logic|wire|reg))?(?:\s*\[[^\]]*\])?\s*(\w+)")

# CELLS ON A CHAIN
# A chain may pass through scan flops, buffers and inverters, and nothing else.
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = COMMENT.sub(" ", source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            outputs[match.group(1)] = set(OUTPUT.findall(match.group(2)))
    return outputs


def net_name(tokens):
    if not tokens or tokens[0][0].isdigit():
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        return name
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    return None


def read_netlist(path):
    with open(path) as source:
        tokens = TOKEN.findall(COMMENT.sub(" ", source.read()))
    instances = []
    assigns = []
    position = 0

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            position = statement_end(position) + 1
        elif word == "endmodule":
            position += 1
        elif word == "assign":
            end = statement_end(position)
            equals = tokens.index("=", position)
            assigns.append((net_name(tokens[position + 1:equals]), net_name(tokens[equals + 1:end])))
            position = end + 1
        else:
            master = word
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                raise NetlistError(f"cannot read the statement at {master} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"cannot read the pins of {name}")
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                position = start
                while depth > 0 or tokens[position] != ")":
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                pins[pin] = net_name(tokens[start:position])
                position += 1
            position = statement_end(position) + 1
            instances.append((master, name, pins))
    return instances, assigns


def trace(instances, assigns, outputs, count, scan_in, scan_out):
    drivers = {}
    for master, name, pins in instances:
        if master not in outputs:
            raise NetlistError(f"no model for cell {master}")
        for pin, net in pins.items():
            if pin in outputs[master] and net is not None:
                drivers[net] = (master, name, pins)
    for target, source in assigns:
        if target is not None:
            drivers[target] = ("assign", target, {"A": source})

    scan_flops = {name for master, name, _ in instances if SCAN_FLOP.match(master)}
    chained = set()
    chains = []
    for chain in range(count):
        start = f"{scan_in}[{chain}]"
        net = f"{scan_out}[{chain}]"
        flops = []
        inversions = 0
        while net != start:
            if net not in drivers:
                raise NetlistError(f"chain {chain}: net {net} has no driver, after {len(flops)} flops")
            master, name, pins = drivers[net]
            if SCAN_FLOP.match(master):
                if name in chained:
                    raise NetlistError(f"chain {chain}: flop {name} is reached twice")
                chained.add(name)
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
            elif master == "assign" or BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A")
            else:
                raise NetlistError(f"chain {chain}: passes through {master} {name}")
            if net is None:
                raise NetlistError(f"chain {chain}: {name} has no single input net")
        if not flops:
            raise NetlistError(f"chain {chain}: {start} reaches {scan_out}[{chain}] through no flop")
        flops.reverse()
        chains.append((chain, len(flops), inversions % 2, flops))

    unchained = scan_flops - chained
    if unchained:
        raise NetlistError(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[:3]}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    try:
        instances, assigns = read_netlist(arguments.netlist)
        chains = trace(instances, assigns, read_outputs(arguments.models), arguments.chains,
                       "scan_in", "scan_out")
    except NetlistError as error:
        sys.exit(f"scan chains of {arguments.netlist}: {error}")

    with open(arguments.table, "w") as table, open(arguments.plusargs, "w") as plusargs:
        table.write(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first flop, last flop\n")
        for chain, length, inverted, flops in chains:
            table.write(f"{chain:>5} {length:>6} {inverted:>8}  {flops[0]}, {flops[-1]}\n")
            plusargs.write(f"+chain_length_{chain}={length} +chain_inverted_{chain}={inverted}\n")
    lengths = [length for _, length, _, _ in chains]
    print(f"{len(chains)} chains, {sum(lengths)} scan flops, {min(lengths)} to {max(lengths)} a chain")


if __name__ == "__main__":
    main()
