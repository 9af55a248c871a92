#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import statistics
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_SUFFIX = "_ASAP7_75t_L"
CLUSTER = ["SDFHx1", "INVx2", "AND2x2", "OR2x2", "NAND2x1", "NOR2x1", "AO21x1", "OA21x2", "AO22x1", "AOI22x1",
           "OAI21x1", "AO32x1", "XNOR2x1", "AND3x1", "NOR3x1", "BUFx4"]
SIZE_ONE = [cell for cell in CLUSTER if cell.endswith("x1") and not cell.startswith("SDF")]
EXAMPLE = "NAND2x1"
BUFFER = "BUFx4"
ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
LN9 = math.log(9)


def fail(message):
    print(f"spare reach: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if not Path(path).is_file():
        fail(f"no input {path}")
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# VIA CUT LAYERS
def lef_via_cuts(path):
    cuts = {}
    name = None
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d", words[1]):
                cuts[name] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return cuts


# DEF
def read_def(path, via_cuts):
    text = open_text(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE line")
    scale = float(units.group(1))

    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", vias.group(1), re.M):
            cut = re.search(r"\b(V\d)\b", body)
            if cut:
                via_cuts[name] = cut.group(1)

    spares = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path}: no COMPONENTS section")
    for name, master, x, y in re.findall(r"^\s*- (spare_\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)",
                                         components.group(1), re.M):
        spares[name] = (master, int(x) / scale, int(y) / scale)

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"{path}: no NETS section")
    routes = {}
    for statement in nets.group(1).split(";\n"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        try:
            use, plain, lengths, cuts = net_route(words, scale, via_cuts)
        except (ValueError, IndexError) as error:
            fail(f"{path}: net {name} does not parse ({error})")
        if use == "SIGNAL" and plain and sum(lengths.values()) > 0:
            routes[name] = (lengths, cuts)
    if not routes:
        fail(f"{path}: no routed signal net")
    return routes, spares


def net_route(words, scale, via_cuts):
    lengths = dict.fromkeys(ROUTING, 0.0)
    cuts = dict.fromkeys(CUTS, 0)
    use = "SIGNAL"
    plain = True
    routed = False
    layer = None
    last = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            routed = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if keyword == "USE":
                use = words[index + 2]
            elif keyword == "NONDEFAULTRULE":
                plain = False
            if routed:
                layer = words[index + 2]
                last = None
                index += 3
            else:
                index += 2
        elif not routed:
            index += 1
        elif word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif word == "(":
            x, y = words[index + 1], words[index + 2]
            if last is not None:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if layer in lengths:
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                elif layer not in ("M8", "M9"):
                    raise ValueError(f"wire on layer {layer}")
                last = point
            else:
                last = (int(x), int(y))
            index = words.index(")", index) + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("VIRTUAL", "TAPER", "SHAPE"):
            index += 1
        else:
            if word not in via_cuts:
                raise ValueError(f"via {word} of no known cut layer")
            if via_cuts[word] in cuts:
                cuts[via_cuts[word]] += 1
            index += 1
    return use, plain, lengths, cuts


# SPEF
# A net's total includes its coupling capacitance, as the timer sees it without a Miller factor.
def read_spef(path):
    names = {}
    totals = {}
    units = {"*C_UNIT": {"PF": 1000.0, "FF": 1.0}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1000.0}}
    scale = {}
    net = None
    section = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in units:
                    scale[words[0]] = float(words[1]) * units[words[0]][words[2].upper()]
                elif words[0] in ("*NAME_MAP", "*PORTS"):
                    section = words[0]
                elif words[0] == "*D_NET":
                    net = names.get(words[1], words[1]).replace("\\", "")
                    totals[net] = [float(words[2]) * scale["*C_UNIT"], 0.0]
                    section = None
                elif words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                elif words[0] == "*END":
                    net = None
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2:
                    names[words[0]] = words[1].replace("\\", "")
                elif section == "*RES" and net is not None:
                    totals[net][1] += float(words[3]) * scale["*R_UNIT"]
            except (ValueError, IndexError, KeyError):
                fail(f"{path}: line {number} does not parse")
    if not totals:
        fail(f"{path}: no D_NET")
    return totals


# PER-UM FIT
# The extractor writes no layer on its resistors, so a layer's figures are found by regression. Each
# net's extracted total is fitted as the sum over layers of its routed length times a per-um figure,
# plus its vias times a per-via figure. Nets are weighted by the inverse of their length, so that the
# few long nets do not decide the fit alone. Clock nets and nets on the wider clock rule are left out.
def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[row][:] + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail("the fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def fit_per_um(routes, totals):
    missing = [name for name in routes if name not in totals]
    if missing:
        fail(f"{len(missing)} routed signal nets of the DEF are not in the SPEF, {missing[0]} the first")
    samples = [([lengths[layer] for layer in ROUTING] + [cuts[cut] for cut in CUTS], totals[name])
               for name, (lengths, cuts) in routes.items()]
    variables = ROUTING + CUTS
    used = [index for index in range(len(variables)) if sum(row[index] for row, _ in samples) > 0]
    normal = [[0.0] * len(used) for _ in used]
    right = [[0.0] * len(used), [0.0] * len(used)]
    for row, (cap, res) in samples:
        weight = 1.0 / (1.0 + sum(row[:len(ROUTING)]))
        values = [row[index] for index in used]
        for i, a in enumerate(values):
            if a:
                right[0][i] += weight * a * cap
                right[1][i] += weight * a * res
                for j, b in enumerate(values):
                    normal[i][j] += weight * a * b
    per_cap = dict(zip([variables[index] for index in used], solve(normal, right[0])))
    per_res = dict(zip([variables[index] for index in used], solve(normal, right[1])))
    lengths = {layer: sum(row[ROUTING.index(layer)] for row, _ in samples) for layer in ROUTING}

    errors = []
    for row, (cap, res) in samples:
        length = sum(row[:len(ROUTING)])
        if length >= 20:
            model = sum(per_cap.get(variable, 0.0) * value for variable, value in zip(variables, row))
            errors.append(abs(model - cap) / cap)
    spread = statistics.median(errors) if errors else math.nan
    return per_cap, per_res, lengths, len(samples), spread


# LIBERTY
TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.\-+!*\[\]]+|[(){}:;,]')


def parse_group(tokens, position):
    name = tokens[position]
    if tokens[position + 1] != "(":
        raise ValueError(f"group {name} without arguments")
    closing = tokens.index(")", position)
    arguments = [token.strip('"') for token in tokens[position + 2:closing] if token != ","]
    group = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
    position = closing + 1
    if tokens[position] != "{":
        raise ValueError(f"group {name} without a body")
    position += 1
    while tokens[position] != "}":
        key = tokens[position]
        following = tokens[position + 1]
        if following == ":":
            group["attributes"][key] = tokens[position + 2].strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
        elif following == "(":
            closing = tokens.index(")", position)
            if tokens[closing + 1] == "{":
                child, position = parse_group(tokens, position)
                group["groups"].append(child)
            else:
                values = [token.strip('"') for token in tokens[position + 2:closing] if token != ","]
                group["attributes"][key] = values
                position = closing + 1
                if tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unexpected {key} {following} in group {name}")
    return group, position + 1


def numbers(values):
    return [float(value) for text in values for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, time_scale, cap_scale):
        template = templates.get(group["arguments"][0], {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        first = numbers(group["attributes"].get("index_1", template.get("index_1", [])))
        second = numbers(group["attributes"].get("index_2", template.get("index_2", [])))
        values = numbers(group["attributes"].get("values", []))
        if len(values) != len(first) * len(second) or len(first) < 2 or len(second) < 2:
            raise ValueError(f"table {group['name']} of {len(values)} values on {len(first)} by {len(second)}")
        if variables == ["total_output_net_capacitance", "input_net_transition"]:
            rows = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
            values = [rows[i][j] for j in range(len(second)) for i in range(len(first))]
            first, second = second, first
        elif variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise ValueError(f"table {group['name']} on {variables}")
        self.slews = [value * time_scale for value in first]
        self.loads = [value * cap_scale for value in second]
        self.values = [[values[i * len(second) + j] * time_scale for j in range(len(second))]
                       for i in range(len(first))]

    # extrapolated past the ends
    def __call__(self, slew, load):
        def span(axis, value):
            index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        i, u = span(self.slews, slew)
        j, v = span(self.loads, load)
        low = self.values[i][j] * (1 - v) + self.values[i][j + 1] * v
        high = self.values[i + 1][j] * (1 - v) + self.values[i + 1][j + 1] * v
        return low * (1 - u) + high * u


def unit_scale(text, pattern, units, what):
    match = re.search(pattern, text)
    if not match or match.group(2).lower() not in units:
        raise ValueError(f"no {what} unit")
    return float(match.group(1)) * units[match.group(2).lower()]


def block_end(text, start):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.end()
    raise ValueError("a cell group without its closing brace")


def read_cells(directory, corner, threshold, wanted):
    files = sorted(Path(directory).glob(f"asap7sc7p5t_*_{threshold}_{corner}_nldm_*.lib*"))
    if not files:
        fail(f"no {threshold} {corner} Liberty files in {directory}")
    cells = {}
    for path in files:
        with open_text(path) as stream:
            text = stream.read()
        present = [cell for cell in wanted if f"cell ({cell}{CELL_SUFFIX})" in text]
        if not present:
            continue
        try:
            time_scale = unit_scale(text, r'time_unit : "(\d*\.?\d+)(ps|ns)"', {"ps": 1.0, "ns": 1000.0}, "time")
            cap_scale = unit_scale(text, r"capacitive_load_unit \((\d*\.?\d+),\s*(ff|pf)\)",
                                   {"ff": 1.0, "pf": 1000.0}, "capacitance")
            templates = {}
            for name, body in re.findall(r"lu_table_template \((\w+)\) \{(.*?)\}", text, re.S):
                template = {}
                for key, value in re.findall(r"(variable_\d) : (\w+);", body):
                    template[key] = value
                for key, value in re.findall(r'(index_\d) \("([^"]*)"\);', body):
                    template[key] = [value]
                templates[name] = template
            for cell in present:
                start = text.index(f"cell ({cell}{CELL_SUFFIX})")
                block = re.sub(r"/\*.*?\*/|\\\n", " ", text[start:block_end(text, start)])
                group, _ = parse_group(TOKEN.findall(block), 0)
                cells[cell] = read_cell(group, templates, time_scale, cap_scale)
        except (ValueError, IndexError, KeyError) as error:
            fail(f"{path}: {error}")
    missing = [cell for cell in wanted if cell not in cells]
    if missing:
        fail(f"no {threshold} {corner} model of {' '.join(missing)} in {directory}")
    return cells


# pin capacitances and arcs
def read_cell(group, templates, time_scale, cap_scale):
    inputs = {}
    arcs = []
    for pin in (child for child in group["groups"] if child["name"] == "pin"):
        direction = pin["attributes"].get("direction")
        if direction == "input" and pin["attributes"].get("clock") != "true":
            inputs[pin["arguments"][0]] = float(pin["attributes"]["capacitance"]) * cap_scale
        for timing in (child for child in pin["groups"] if child["name"] == "timing"):
            tables = {child["name"]: Table(child, templates, time_scale, cap_scale) for child in timing["groups"]
                      if child["name"] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            edges = {}
            for edge in ("rise", "fall"):
                if f"cell_{edge}" in tables:
                    if f"{edge}_transition" not in tables:
                        raise ValueError(f"arc from {timing['attributes'].get('related_pin')} "
                                         f"without {edge}_transition")
                    edges[edge] = (tables[f"cell_{edge}"], tables[f"{edge}_transition"])
            if edges:
                arcs.append((timing["attributes"].get("timing_sense", "non_unate"), edges))
    if not arcs:
        raise ValueError(f"cell {group['arguments'][0]} without a delay arc")
    return {"inputs": inputs, "arcs": arcs}


# LEG MODEL
# Rise and fall are kept apart and follow each arc's sense, as in the timer. The wire adds its Elmore
# delay, and the far end's slew grows by ln 9 times that delay.
OPPOSITE = {"rise": "fall", "fall": "rise"}


def drive(cell, state, load):
    result = {}
    for edge in ("rise", "fall"):
        arrivals = []
        slews = []
        for sense, edges in cell["arcs"]:
            if edge not in edges:
                continue
            delay, slope = edges[edge]
            sources = {"positive_unate": [edge], "negative_unate": [OPPOSITE[edge]]}.get(sense, ["rise", "fall"])
            for source in sources:
                arrival, slew = state[source]
                arrivals.append(arrival + delay(slew, load))
                slews.append(slope(slew, load))
        if not arrivals:
            raise ValueError(f"no arc gives a {edge} edge")
        result[edge] = (max(arrivals), max(slews))
    return result


def wire_delay(wire, length, pin):
    cap = wire[0] * length
    return wire[1] * length * (cap / 2 + pin) / 1000.0


def leg(cell, state, length, wire, pin):
    elmore = wire_delay(wire, length, pin)
    driven = drive(cell, state, wire[0] * length + pin)
    return {edge: (arrival + elmore, math.hypot(slew, LN9 * elmore)) for edge, (arrival, slew) in driven.items()}


def start(slew):
    return {"rise": (0.0, slew), "fall": (0.0, slew)}


def latest(state):
    return max(arrival for arrival, _ in state.values())


# Two legs and the gate that the second reaches, whose delay depends on the slew that it gets. A
# buffered way back has the spare drive the cluster's buffer over the cluster's own wire first.
def chain(cells, driver, length, wire, pin, slew, buffer_local=None):
    state = leg(cells[driver], start(slew), length, wire, pin)
    if buffer_local is None:
        state = leg(cells[driver], state, length, wire, pin)
    else:
        state = leg(cells[driver], state, buffer_local, wire, max(cells[BUFFER]["inputs"].values()))
        state = leg(cells[BUFFER], state, length, wire, pin)
    return latest(drive(cells[EXAMPLE], state, pin))


def cost(cells, driver, wire, pin, slew, buffer_local=None):
    base = chain(cells, driver, 0.0, wire, pin, slew)
    return lambda length: chain(cells, driver, length, wire, pin, slew, buffer_local) - base


# load share of a pair
def load_delay(cells, driver, length, wire, pin, slew):
    load = wire[0] * length + pin
    return latest(drive(cells[driver], start(slew), load)) - latest(drive(cells[driver], start(slew), pin))


def reach(priced, limit, longest):
    if priced(0.0) > limit:
        return 0.0
    if priced(longest) <= limit:
        return longest
    low, high = 0.0, longest
    for _ in range(40):
        middle = (low + high) / 2
        low, high = (middle, high) if priced(middle) <= limit else (low, middle)
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--liberty", default=f"{FLOW_HOME}/platforms/asap7/lib/NLDM")
    parser.add_argument("--tech-lef", default=f"{FLOW_HOME}/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--reserve", type=float, default=70.0)
    parser.add_argument("--reach", type=float, default=56.0)
    parser.add_argument("--step", type=float, default=4.0)
    arguments = parser.parse_args()

    # INPUTS
    for path in (arguments.spef, arguments.def_file, arguments.tech_lef):
        if not Path(path).is_file():
            fail(f"no input {path}")
    routes, spares = read_def(arguments.def_file, lef_via_cuts(arguments.tech_lef))
    totals = read_spef(arguments.spef)
    cells = read_cells(arguments.liberty, arguments.corner, "LVT", CLUSTER)

    # EXTRACTED WIRE
    per_cap, per_res, lengths, count, spread = fit_per_um(routes, totals)
    print(f"extracted wire: {count} signal nets of {Path(arguments.def_file).name} against "
          f"{Path(arguments.spef).name}, median error of the fitted C {100 * spread:.1f}% on nets of 20 um or more")
    leg_like = [route for route, _ in routes.values() if 20 <= sum(route.values()) <= 60]
    leg_wire = {layer: sum(route[layer] for route in leg_like) for layer in ROUTING}
    print(f"{'layer':<6} {'fF/um':>7} {'ohm/um':>7} {'wire um':>9} {'share of nets 20-60 um':>23}")
    for layer in ROUTING:
        if layer in per_cap:
            share = 100 * leg_wire[layer] / max(sum(leg_wire.values()), 1e-9)
            print(f"{layer:<6} {per_cap[layer]:7.3f} {per_res[layer]:7.2f} {lengths[layer]:9.0f} {share:22.0f}%")
    for cut in CUTS:
        if cut in per_cap:
            print(f"{cut:<6} {per_cap[cut]:7.3f} {per_res[cut]:7.2f}   per via (fF, ohm)")
    layers = [layer for layer in ROUTING[1:] if per_cap.get(layer, 0) > 0 and per_res.get(layer, 0) > 0]
    if arguments.layer not in layers:
        fail(f"no positive fitted figures on {arguments.layer} to price a leg on")
    wire = (per_cap[arguments.layer], per_res[arguments.layer])

    # SPARE CLUSTERS
    clusters = {}
    for name, (master, x, y) in spares.items():
        match = re.fullmatch(r"(spare_\d+_\d+)_\d+", name)
        if match:
            clusters.setdefault(match.group(1), []).append((master.removesuffix(CELL_SUFFIX), x, y))
    if not clusters:
        fail(f"{arguments.def_file}: no spare cells")
    local = 0.0
    for members in clusters.values():
        buffers = [(x, y) for master, x, y in members if master == BUFFER]
        if len(buffers) != 1:
            fail(f"a cluster has {len(buffers)} {BUFFER}")
        local = max(local, max(abs(x - buffers[0][0]) + abs(y - buffers[0][1]) for _, x, y in members))

    # CELLS
    pin = statistics.median(cap for cell in CLUSTER for cap in cells[cell]["inputs"].values())
    slew = 0.0
    for _ in range(20):
        slew = max(edge_slew for _, edge_slew in drive(cells[EXAMPLE], start(slew), pin).values())
    worst = max(SIZE_ONE, key=lambda cell: cost(cells, cell, wire, pin, slew)(arguments.reach))
    print(f"\ncells: {arguments.corner} LVT, input slew {slew:.1f} ps ({EXAMPLE} into one pin), typical pin "
          f"{pin:.2f} fF (median of the cluster's inputs), worst size-1 gate {worst}")
    print(f"leg: {arguments.layer} at {wire[0]:.3f} fF/um and {wire[1]:.2f} ohm/um, {BUFFER} driven over "
          f"{local:.1f} um of its cluster ({len(clusters)} clusters)")

    # COST AGAINST LENGTH
    example = cost(cells, EXAMPLE, wire, pin, slew)
    worst_pair = cost(cells, worst, wire, pin, slew)
    buffered = cost(cells, worst, wire, pin, slew, local)
    titles = ["L um", "load fF", "load ps", "wire ps", "slew ps", f"{EXAMPLE} ps", f"{worst} ps",
              f"{BUFFER} back ps"]
    widths = [max(len(title), 7) for title in titles]
    print(f"\ntwo legs of L um on {arguments.layer}, added delay against the same gates at L = 0 "
          f"(load, wire and slew split the {EXAMPLE} pair, {BUFFER} back is {worst} with the buffer on the way back)")
    print("  ".join(f"{title:>{width}}" for title, width in zip(titles, widths)))
    for index in range(int(round(arguments.reach / arguments.step)) + 1):
        length = min(index * arguments.step, arguments.reach)
        load = 2 * load_delay(cells, EXAMPLE, length, wire, pin, slew)
        elmore = 2 * wire_delay(wire, length, pin)
        total = example(length)
        row = [length, wire[0] * length + pin, load, elmore, total - load - elmore, total, worst_pair(length),
               buffered(length)]
        print("  ".join(f"{value:>{width}.1f}" for value, width in zip(row, widths)))

    # REACH
    print(f"\nlargest leg on {arguments.layer} within {arguments.reserve:.0f} ps, up to {arguments.reach:.0f} um")
    for title, priced in ((EXAMPLE, example), (worst, worst_pair), (f"{worst} with {BUFFER} back", buffered)):
        print(f"{title:<24} {reach(priced, arguments.reserve, arguments.reach):5.1f} um")

    # LAYERS
    print(f"\nlargest leg within {arguments.reserve:.0f} ps by layer")
    print(f"{'layer':<6} {EXAMPLE:>8} {worst:>8} {BUFFER + ' back':>10}")
    for layer in layers:
        layer_wire = (per_cap[layer], per_res[layer])
        found = [reach(cost(cells, cell, layer_wire, pin, slew, buffer_local), arguments.reserve, arguments.reach)
                 for cell, buffer_local in ((EXAMPLE, None), (worst, None), (worst, local))]
        print(f"{layer:<6} {found[0]:8.1f} {found[1]:8.1f} {found[2]:10.1f}")


if __name__ == "__main__":
    main()
