#!/usr/bin/env python3
"""Sum sign-off's power of each instance by group, as a reStructuredText table.

usage: power_groups.py power/instances.tsv LAYOUT.def

Groups go by the names that the flow gives its cells and by master:
  macros                        fakeram* and fakeregfile* masters
  clock gates                   ICG* masters
  clock tree buffers            clkbuf_* and macro_branch_* instances
  flops, UNIT, gated or free    SDF*/DFF* masters by the first part of their name; a flop is gated
                                when its clock pin is reached from a clock gate's output through
                                buffers and inverters only
  spare cells                   spare_*
  hold cells                    hold<N>
  bus repeaters                 bus_repeater_*
  placement and repair buffers  rebuffer*, split*, load_slew*, wire*, max_cap*, max_length*, fanout*
  port buffers                  input<N>, output<N>
  rebuilt logic                 remap*
  synthesised logic             everything else but fill, taps and caps, which draw nothing
"""
import csv
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
REPAIR = ("rebuffer", "split", "load_slew", "wire", "max_cap", "max_length", "fanout")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    except ValueError:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    # DEF escapes the brackets of names, the power report does not.
    masters = {m.group(1).replace("\\", ""): m.group(2)
               for m in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M)}
    driver = {}
    clock_net = {}
    input_net = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", nets, re.M):
        net = match.group(1)
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            inst = inst.replace("\\", "")
            if pin in OUTPUTS:
                driver[net] = inst
            elif pin == "CLK":
                clock_net[inst] = net
            elif pin == "A":
                input_net[inst] = net
    return masters, driver, clock_net, input_net


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    masters, driver, clock_net, input_net = read_def(sys.argv[2])
    if not masters:
        sys.exit(f"{sys.argv[2]}: no components")

    def gated(flop):
        net = clock_net.get(flop)
        for _ in range(100):
            inst = driver.get(net)
            if inst is None:
                return False
            master = masters.get(inst, "")
            if master.startswith("ICG"):
                return True
            if not re.match(r"(BUF|INV|CKINV)", master):
                return False
            net = input_net.get(inst)
        sys.exit(f"clock path of {flop} is longer than 100 cells")

    def group(name, master):
        plain = name.replace("\\", "")
        if master.startswith(("fakeram", "fakeregfile")):
            return "macros"
        if master.startswith("ICG"):
            return "clock gates"
        if plain.startswith(("clkbuf_", "macro_branch_")):
            return "clock tree buffers"
        if plain.startswith("spare_"):
            return "spare cells"
        if re.match(r"(SDF|DFF)", master):
            unit = plain.split(".")[0]
            return f"flops, {unit}, {'gated' if gated(name) else 'free'}"
        if re.fullmatch(r"hold\d+", plain):
            return "hold cells"
        if plain.startswith("bus_repeater_"):
            return "bus repeaters"
        if plain.startswith(REPAIR):
            return "placement and repair buffers"
        if re.fullmatch(r"(input|output)\d+", plain):
            return "port buffers"
        if plain.startswith("remap"):
            return "rebuilt logic"
        return "synthesised logic"

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    seen = 0
    with open(sys.argv[1]) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            master = row["cell"]
            if re.match(r"(FILLER|DECAP|TAPCELL)", master):
                continue
            name = row["instance"].replace("\\", "")
            if name not in masters:
                sys.exit(f"{name} is in the power report and not in the layout")
            seen += 1
            entry = totals[group(name, master)]
            entry[0] += 1
            for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
                entry[index] += float(row[key]) * 1e3
    if not seen:
        sys.exit(f"{sys.argv[1]}: no instances")

    logic = sum(v[4] for k, v in totals.items() if k != "macros")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group\n     - Cells\n     - Internal (mW)\n     - Switching (mW)\n     - Leakage (mW)"
          "\n     - Total (mW)\n     - Share of power less macros")
    for name, entry in sorted(totals.items(), key=lambda item: -item[1][4]):
        share = "" if name == "macros" else f"{100 * entry[4] / logic:.1f}%"
        print(f"   * - {name}\n     - {entry[0]}\n     - {entry[1]:.3f}\n     - {entry[2]:.3f}"
              f"\n     - {entry[3]:.3f}\n     - {entry[4]:.3f}\n     - {share}")
    print(f"   * - all but macros\n     - {sum(v[0] for k, v in totals.items() if k != 'macros')}"
          f"\n     -\n     -\n     -\n     - {logic:.3f}\n     - 100%")


if __name__ == "__main__":
    main()
