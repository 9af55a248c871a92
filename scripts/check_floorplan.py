#!/usr/bin/env python3
import glob
import os
import re
import sys

# TARGETS
UTILISATION_PCT = (45.0, 55.0)
HALO_UM = 1.08
# The specification's outline: about 2.5 times as wide as tall, at most 70,000 um2; the plan takes an
# aspect of at least 2.45 (plan, Outline (release 4.0)).
ASPECT_LEAST = 2.45
DIE_AREA_UM2 = 70000.0
# The least channel widths, and the planned widths of the channels that take the added width: bank 1's
# and bank 2's station channels (plan, Outline (release 4.0)).
STATION_UM = 14.0
SHARED_UM = 7.0
WIDENED_UM = {4: 18.482, 6: 18.536}
CHAINS = 16
ROUTING_LAYERS = ("M2", "M7")
RESERVED_EVERY = 3
MACRO_ORIENTATIONS = {"N", "FN"}
SYNCHRONISER = re.compile(r"u_reset_sync\W")
PIN_EDGES = {
    "seg_": "west",
    "lnk_": "west",
    "frm_": "east",
    "sch_": "north",
    "reg_": "south",
    "scan_": "south",
    "clk": "south",
    "rst_n": "south",
}

# The macro row from west to east, as gaps between its columns: a station channel, a shared channel,
# or none where two macros stand back to back.
ROW_GAPS = ["station", None, "shared", None, "station", None, "station", None, "shared", None, "station"]

# DERIVATIVE
# The 64-destination part has its outline set for 50% utilisation within the locked 69,000 um2 (plan,
# Derivative with 64 destinations). Its channels take the width that its own settings add, and its
# queue-state files are the smaller register file. Every other target is the base's.
LEVELS = ("voq_slice", "voq_slice_d64")
DERIVATIVE_UTILISATION_PCT = (49.0, 51.0)
DERIVATIVE_DIE_AREA_UM2 = 69000.0
DERIVATIVE_MACROS = {
    "fakeram7_256x256": 8,
    "fakeram_256x64": 4,
    "fakeram7_256x32": 4,
    "fakeregfile_128x64": 2,
    "fakeregfile_64x64": 2,
}
DERIVATIVE_FILES = {"link": "fakeregfile_128x64", "qstate": "fakeregfile_64x64"}

# The floorplan script's row, west to east, and the gap of the row that each channel is.
ROW_PLAN = ["data_a0", "station0", "data_b0", "stack0", "shared01", "stack1", "data_a1", "station1", "data_b1",
            "data_a2", "station2", "data_b2", "stack2", "shared23", "stack3", "data_a3", "station3", "data_b3"]
CHANNEL_GAPS = {"station0": 0, "shared01": 2, "station1": 4, "station2": 6, "shared23": 8, "station3": 10}
ROW_MASTERS = {"data_a": "fakeram7_256x256", "data_b": "fakeram7_256x256", "check": "fakeram_256x64",
               "desc": "fakeram7_256x32"}
SITE_UM = 0.054

# The final layout (--final) holds fill and decap cells in every free site of the rows, and the router
# reaches the cells' pins on M1. Its utilisation leaves those cells out, and M1 counts as pin access.
FILL_MASTER = re.compile(r"(FILLER|DECAP)")
final_layout = False
level = "voq_slice"
targets = {
    "utilisation": UTILISATION_PCT,
    "die_area": DIE_AREA_UM2,
    "widened": WIDENED_UM,
    "macros": None,
    "prefix": "",
}

failures = []


def fail(message):
    failures.append(message)


# SETTINGS
# A value is a word, a quoted word or a braced list. The derivative's file replaces the base's settings
# where the parts differ.
def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip('{}"')
    return settings


def level_settings(root):
    settings = read_settings(os.path.join(root, "flow/voq_slice/config.tcl"))
    if level != "voq_slice":
        settings.update(read_settings(os.path.join(root, f"flow/{level}/config.tcl")))
    return settings


def check_settings(root):
    config = level_settings(root)
    layers = (config.get("min_routing_layer"), config.get("max_routing_layer"))
    if layers != ROUTING_LAYERS:
        fail(f"settings: signal routing layers are {layers[0]}-{layers[1]}, expected M2-M7")

    floorplan = open(os.path.join(root, "flow/voq_slice/floorplan.tcl")).read()
    halo = re.search(r"set halo ([\d.]+)", floorplan)
    if not halo or abs(float(halo.group(1)) - HALO_UM) > 1e-6:
        fail(f"settings: macro halo is {halo.group(1) if halo else 'not set'}, expected {HALO_UM}")
    for kind, width in (("station", STATION_UM), ("shared", SHARED_UM)):
        found = re.search(kind + r" \[expr \{round\(([\d.]+) \* \$dbu\)\}\]", floorplan)
        if not found or float(found.group(1)) < width:
            fail(f"settings: {kind} channel is {found.group(1) if found else 'not set'} um, expected {width}")
    if not re.search(r"stitch_scan_chains %d " % CHAINS, open(os.path.join(root, "flow/voq_slice/place.tcl")).read()):
        fail(f"settings: placement does not stitch {CHAINS} chains")


# LIBRARY SIZES
def read_sizes():
    sizes = {}
    types = {}
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                types[name] = " ".join(words[1:]).rstrip(" ;")
    if not sizes:
        sys.exit(f"no LEF found in {lef_dir}")
    return sizes, types


# DEF
def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "specials": [], "tracks": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design["design"] = name.group(1) if name else ""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        x0 = min(int(row[0]) for row in rows)
        y0 = min(int(row[1]) for row in rows)
        x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
        y1 = max(int(row[1]) for row in rows)
        design["rows"] = (x0, y0, x1, y1)

    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        elif entry.strip().startswith("-"):
            words = entry.split()
            design["components"][words[1]] = (words[2], None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if name:
                design["pins"][name.group(1)] = (
                    (int(place.group(1)), int(place.group(2))) if place else None,
                    layer.group(1) if layer else None)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            kind = re.search(r"-\s+(PLACEMENT|LAYER\s+\S+)", entry)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if kind and rect:
                design["blockages"].append((kind.group(1).split()[-1], "SOFT" in entry,
                                            tuple(int(value) for value in rect.groups())))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            net = re.search(r"-\s+(\S+)", entry)
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                    entry):
                design["specials"].append((net.group(1) if net else "", layer, int(width), int(x0), int(y0),
                                           int(x0) if x1 == "*" else int(x1), int(y0) if y1 == "*" else int(y1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            layers = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry)
            design["nets"][name.group(1)] = (terms, layers)
    return design


def um(value, units):
    return value / units


def box_of(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


# DERIVATIVE CHANNELS
# The floorplan script lays the row out at the least channel widths, gives the core's spare width in
# whole sites to the channels that the settings name, in their shares, and the last one named takes
# what rounding leaves. The same arithmetic gives the widths that the layout must show.
def planned_channels(config, sizes, design):
    units = design["units"]
    site = round(SITE_UM * units)
    margin = design["rows"][0] - design["die"][0] if "rows" in design else 0
    least = {"station": round(STATION_UM * units), "shared": round(SHARED_UM * units)}
    widths = {item: least[re.match(r"station|shared", item).group(0)] for item in CHANNEL_GAPS}

    def width_of(role):
        return round(sizes[ROW_MASTERS[role]][0] * units)

    def row_end():
        x = margin
        for item in ROW_PLAN:
            if item in widths:
                x = (x + widths[item] + site - 1) // site * site
            elif item.startswith("stack"):
                x += max(width_of("check"), width_of("desc"))
            else:
                x += width_of(item[:-1])
        return x

    added = (margin + int(config["core_sites"]) * site - row_end()) // site * site
    if added < 0:
        fail(f"settings: the macro row at the least channel widths is wider than {config['core_sites']} sites")
        return {}
    shares = config["added_shares"].split()
    names = shares[0::2]
    left = added
    for name, share in zip(names, shares[1::2]):
        if name not in widths:
            fail(f"settings: {name} is no channel of the row")
            return {}
        part = left if name == names[-1] else int(float(share) * added / site) * site
        widths[name] += part
        left -= part
    return {CHANNEL_GAPS[name]: widths[name] / units for name in names}


# The derivative's macros by master, and each register file by its role.
def check_macro_set(macros):
    counts = {}
    for component in macros.values():
        counts[component[0]] = counts.get(component[0], 0) + 1
    if counts != targets["macros"]:
        found = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
        expected = ", ".join(f"{count} {master}" for master, count in targets["macros"].items())
        fail(f"macros: {found}, expected {expected}")
    prefix = re.escape(targets["prefix"])
    bank = re.compile(prefix + r"u_bank\\?\[?[0-3]\\?\]?\W+u_(data_a|data_b|check|desc)\W+u_ram$")
    table = re.compile(prefix + r"u_(link|qstate)\\?\[?[01]\\?\]?\W+u_ram$")
    for name, component in sorted(macros.items()):
        match = bank.match(name)
        expected = ROW_MASTERS[match.group(1)] if match else None
        match = table.match(name)
        if match:
            expected = DERIVATIVE_FILES[match.group(1)]
        if expected is None:
            fail(f"macro {name}: no place in the floorplan")
        elif component[0] != expected:
            fail(f"macro {name}: a {component[0]}, expected {expected}")


# CHECKS
def check_design(design, sizes, types):
    units = design["units"]
    die = design["die"]
    core = design.get("rows")
    if core is None:
        fail("design: no rows")
        return
    # The channels have no rows, so the core is the die less the margin that the rows keep from its
    # west edge, on every side.
    margin = core[0] - die[0]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    # Outline
    width = um(die[2] - die[0], units)
    height = um(die[3] - die[1], units)
    print(f"die {width:.3f} by {height:.3f} um, aspect {width / height:.4f}, {width * height:.0f} um2")
    if width / height < ASPECT_LEAST:
        fail(f"outline: aspect {width / height:.4f}, expected at least {ASPECT_LEAST}")
    if width * height > targets["die_area"]:
        fail(f"outline: die area {width * height:.0f} um2, expected at most {targets['die_area']:.0f}")

    macros = {}
    cells = {}
    for name, component in design["components"].items():
        master = component[0]
        if master not in sizes:
            fail(f"design: {name} is a {master}, which no LEF has")
            continue
        if component[1] is None:
            fail(f"design: {name} is not placed")
            continue
        if types.get(master, "").startswith("BLOCK"):
            macros[name] = component
        else:
            cells[name] = component

    # Utilisation
    area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in design["components"].values()
               if component[0] in sizes and not (final_layout and FILL_MASTER.match(component[0])))
    core_area = um(core[2] - core[0], units) * um(core[3] - core[1], units)
    utilisation = 100.0 * area / core_area
    print(f"utilisation {utilisation:.1f}% of {core_area:.0f} um2")
    low, high = targets["utilisation"]
    if not low <= utilisation <= high:
        fail(f"utilisation: {utilisation:.1f}%, expected {low} to {high}%")

    # Macros
    if targets["macros"]:
        check_macro_set(macros)
    boxes = {}
    for name, component in macros.items():
        if component[3] not in MACRO_ORIENTATIONS:
            fail(f"macro {name}: orientation {component[3]}, only R0 (N) and MY (FN) are allowed")
        box = box_of(component, sizes, units)
        boxes[name] = box
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"macro {name}: outside the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a = boxes[first]
            b = boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"macros {first} and {second} overlap")

    # Channels of the macro row
    row_top = max((box[3] for box in boxes.values() if box[1] < core[1] + units), default=core[1])
    row = sorted((box for box in boxes.values() if box[1] < row_top), key=lambda box: box[0])
    columns = []
    for box in row:
        if columns and box[0] < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], box[2])
        else:
            columns.append([box[0], box[2]])
    gaps = [um(columns[i + 1][0] - columns[i][1], units) for i in range(len(columns) - 1)]
    print("row gaps " + " ".join(f"{gap:.2f}" for gap in gaps))
    if len(gaps) != len(ROW_GAPS):
        fail(f"macro row: {len(columns)} columns, expected {len(ROW_GAPS) + 1}")
    else:
        for index, (gap, kind) in enumerate(zip(gaps, ROW_GAPS)):
            least = targets["widened"].get(index, {"station": STATION_UM, "shared": SHARED_UM, None: 0.0}[kind])
            if gap < least - 1e-6 or gap > least + 0.1:
                fail(f"macro row: gap {index} is {gap:.3f} um, expected {least} um ({kind or 'back to back'})")

    # Keep-outs
    halo = round(HALO_UM * units) - 1
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    keepouts += [rect for kind, soft, rect in design["blockages"] if kind == "PLACEMENT" and not soft]
    for name, component in cells.items():
        if types.get(component[0], "") == "CORE WELLTAP":
            continue
        box = box_of(component, sizes, units)
        for area_box in keepouts:
            if box[0] < area_box[2] and area_box[0] < box[2] and box[1] < area_box[3] and area_box[1] < box[3]:
                fail(f"keep-out: cell {name} at ({um(box[0], units):.2f}, {um(box[1], units):.2f})")
                break

    # Pins
    for name, (place, layer) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        edge = next((edge for prefix, edge in PIN_EDGES.items() if name.startswith(prefix)), None)
        if edge is None:
            fail(f"pin {name}: no edge planned for it")
            continue
        if place is None:
            fail(f"pin {name}: not placed")
            continue
        x, y = place
        found = {die[0]: "west", die[2]: "east"}.get(x) or {die[1]: "south", die[3]: "north"}.get(y)
        if found is None:
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            found = min(distances, key=distances.get)
        if found != edge:
            fail(f"pin {name}: on the {found} edge, expected {edge}")
        elif edge in ("west", "east") and y < row_top:
            fail(f"pin {name}: beside the macro row")
        if layer is not None and layer not in ("M4", "M5"):
            fail(f"pin {name}: on {layer}")

    # Routing layers and the reserved M7 tracks
    low = 1 if final_layout else int(ROUTING_LAYERS[0][1:])
    high = int(ROUTING_LAYERS[1][1:])
    for name, (terms, layers) in design["nets"].items():
        for layer in layers:
            if not low <= int(layer[1:]) <= high:
                fail(f"net {name}: routed on {layer}")
                break
    tracks = design["tracks"].get(("M7", "X"))
    if tracks is None:
        fail("M7: no track grid")
    else:
        start, count, step = tracks
        reserved = [start + index * step for index in range(0, count, RESERVED_EVERY)]
        covered = set()
        for kind, soft, rect in design["blockages"]:
            if kind == "M7":
                centre = (rect[0] + rect[2]) // 2
                if (centre - start) % (RESERVED_EVERY * step) == 0 and rect[1] <= core[1] and rect[3] >= core[3]:
                    covered.add(centre)
        missing = [x for x in reserved if x not in covered]
        if missing:
            fail(f"M7: {len(missing)} of {len(reserved)} reserved tracks have no obstruction, "
                 f"first at {um(missing[0], units):.3f} um")
        for net, layer, width, x0, y0, x1, y1 in design["specials"]:
            if layer != "M7":
                continue
            half = width // 2
            left = min(x0, x1) - half if x0 == x1 else min(x0, x1)
            right = max(x0, x1) + half if x0 == x1 else max(x0, x1)
            first = max(0, (left - start + step - 1) // step)
            last = (right - start) // step
            hits = [index for index in range(first, last + 1)
                    if index % RESERVED_EVERY == 0 and left - half < start + index * step < right + half]
            if hits:
                fail(f"M7: {net} strap at {um(left, units):.3f} um covers reserved track {hits[0]}")
                break
        print(f"M7: {len(reserved)} reserved tracks of {count}")
    for net, layer, width, x0, y0, x1, y1 in design["specials"]:
        if net not in ("VDD", "VSS"):
            fail(f"special net {net} on {layer}")


def check_chains(design):
    nets = design["nets"]
    components = design["components"]
    scan = {name for name, component in components.items() if component[0].startswith("SDFH")}
    repeaters = {name for name, component in components.items() if re.match(r"(BUF|INV|HB|CKINV)", component[0])}
    plain = [name for name, component in components.items()
             if re.match(r"(DFF|DHL|DLL)", component[0]) and not SYNCHRONISER.search(name)]
    if plain:
        fail(f"scan: {len(plain)} flops are not scan flops, first {plain[0]}")
    for name in scan:
        if SYNCHRONISER.search(name):
            fail(f"scan: synchroniser flop {name} is a scan flop")

    # Repair may put buffers and inverters into a chain, so a step follows them to the next SI pin.
    pin_net = {}
    loads = {}
    output_net = {}
    for net, (terms, layers) in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net[pin.replace("\\", "")] = net
                loads.setdefault(net, []).append(("PIN", pin.replace("\\", "")))
            elif (inst in scan and pin == "QN") or (inst in repeaters and pin == "Y"):
                output_net[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    def reach(net):
        flops = []
        ports = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif inst in scan and pin == "SI":
                    flops.append(inst)
                elif inst in repeaters and inst in output_net:
                    pending.append(output_net[inst])
        return flops, ports

    lengths = []
    seen = set()
    for chain in range(CHAINS):
        start = pin_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or end not in pin_net:
            fail(f"scan: chain {chain} has no scan_in or scan_out net")
            continue
        net = start
        length = 0
        while True:
            flops, ports = reach(net)
            if end in ports and not flops:
                break
            if len(flops) != 1:
                fail(f"scan: chain {chain} breaks after {length} flops ({len(flops)} SI pins after net {net})")
                break
            flop = flops[0]
            if flop in seen:
                fail(f"scan: chain {chain} runs into {flop} a second time")
                break
            seen.add(flop)
            length += 1
            net = output_net.get(flop)
        lengths.append(length)
    print("scan chains " + " ".join(str(length) for length in lengths))

    # The spare flops are placed once the logic is, after the chains, and join them when the chains are
    # stitched along the clock tree. Until then each has its scan input on its own output.
    waiting = {name for name in scan - seen if name.startswith("spare_")}
    for name in sorted(waiting):
        si_net = next((net for net, (terms, layers) in nets.items() if (name, "SI") in terms), None)
        if si_net is None or si_net != output_net.get(name):
            fail(f"scan: spare flop {name} is in no chain and its scan input is not on its own output")
    if waiting:
        print(f"scan: {len(waiting)} spare flops wait for the chains along the clock tree")
    if len(seen) + len(waiting) != len(scan):
        fail(f"scan: {len(scan) - len(seen) - len(waiting)} of {len(scan)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"scan: chains of {min(lengths)} to {max(lengths)} flops are not balanced")


def main():
    global final_layout, level
    arguments = sys.argv[1:]
    # The level is the one named, else the one that VOQ_LEVEL names, else the layout's design.
    named = None
    while arguments[:1] in (["--final"], ["--level"]):
        if arguments[0] == "--final":
            final_layout = True
            arguments = arguments[1:]
        else:
            named = arguments[1] if len(arguments) > 1 else ""
            arguments = arguments[2:]
    if len(arguments) != 1 or named == "":
        sys.exit("usage: check_floorplan.py [--final] [--level LEVEL] DEF")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sizes, types = read_sizes()
    design = read_def(arguments[0])
    level = named or os.environ.get("VOQ_LEVEL") or design["design"]
    if level not in LEVELS:
        sys.exit(f"level {level} is none of {', '.join(LEVELS)}")
    if design["design"] != level:
        fail(f"design: the layout is of {design['design']}, not of {level}")
    if level != "voq_slice":
        config = level_settings(root)
        targets.update(utilisation=DERIVATIVE_UTILISATION_PCT, die_area=DERIVATIVE_DIE_AREA_UM2,
                       widened=planned_channels(config, sizes, design), macros=DERIVATIVE_MACROS,
                       prefix=config.get("slice_prefix", ""))
        print(f"level {level}")
    if final_layout:
        print("final layout: fill and decap cells are left out of the utilisation, and M1 counts as pin access")
    check_settings(root)
    check_design(design, sizes, types)
    check_chains(design)
    for message in failures:
        print("FAIL " + message)
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
