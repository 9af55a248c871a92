#!/usr/bin/env python3
import os
import re
import sys
import textwrap

BUMP_PITCH_UM = 50.0
RAIL_OFFSET_UM = 25.0
LAYER = "M9"
RAILS = ("VDD", "VSS")


# M9 STRAPS
def straps(def_path):
    found = {rail: [] for rail in RAILS}
    units = None
    die = None
    net = None
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
                continue
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            if net not in found:
                continue
            match = re.search(LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", line)
            if not match:
                continue
            x_start, y_start, x_end, y_end = match.group(2), match.group(3), match.group(4), match.group(5)
            if x_end not in ("*", x_start):
                continue
            low, high = sorted((int(y_start), int(y_end)))
            found[net].append((int(x_start) / units, low / units, high / units))
    if units is None or die is None:
        sys.exit(f"{def_path}: no units or die area")
    for rail in RAILS:
        if not found[rail]:
            sys.exit(f"{def_path}: no vertical {LAYER} strap of {rail}")
    return die, found


# BUMP GRID
def bumps(die, found):
    """Place one bump per rail every 50 um along x and y, VSS 25 um from VDD in both.

    Each bump feeds the straps of its rail that lie under its pad, one point on each strap's centre,
    so the straps set the columns. The rows are centred on the die, VDD a quarter pitch below the
    middle and VSS a quarter pitch above it, so both rails get the same number of rows.
    """
    middle = (die[1] + die[3]) / 2
    first_row = {"VDD": middle - RAIL_OFFSET_UM / 2, "VSS": middle + RAIL_OFFSET_UM / 2}
    points = {}
    for rail in RAILS:
        columns = sorted(found[rail])
        low = max(strap[1] for strap in columns)
        high = min(strap[2] for strap in columns)
        row = first_row[rail]
        while row - BUMP_PITCH_UM >= low:
            row -= BUMP_PITCH_UM
        rows = []
        while row <= high:
            rows.append(row)
            row += BUMP_PITCH_UM
        points[rail] = [(x, y) for x, _, _ in columns for y in rows]
    vdd_columns = sorted(x for x, _ in points["VDD"])
    vss_columns = sorted(x for x, _ in points["VSS"])
    for vdd, vss in zip(sorted(set(vdd_columns)), sorted(set(vss_columns))):
        if abs(vss - vdd - RAIL_OFFSET_UM) > 0.01:
            sys.exit(f"the VSS strap at {vss} um is not {RAIL_OFFSET_UM} um east of the VDD strap at {vdd} um")
    return points


# MACRO POWER
# The estimate gives its grade, the figure added to each macro and the estimates that it was taken
# from, for a 256x256 macro and for any other.
def macro_power(toml_path):
    values = {}
    estimates = {}
    grade = None
    with open(toml_path) as estimate:
        for line in estimate:
            match = re.match(r"macro_mw\.(\w+) = ([\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
            match = re.match(r"estimate_mw\.(\w+) = ([\d.]+)\s*$", line)
            if match:
                estimates[match.group(1)] = float(match.group(2))
            match = re.match(r'grade = "(\w+)"\s*$', line)
            if match:
                grade = match.group(1)
    if not values:
        sys.exit(f"{toml_path}: no macro_mw entries")
    for name in ("fakeram7_256x256", "other"):
        if name not in estimates:
            sys.exit(f"{toml_path}: no estimate_mw.{name}")
    if not grade:
        sys.exit(f"{toml_path}: no grade")
    return values, estimates, grade


def grade_title(grade):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(mhz|ghz)", grade)
    if not match:
        sys.exit(f"grade {grade} names no frequency")
    value, unit = match.groups()
    if unit == "ghz" and "." not in value:
        value += ".0"
    return f"{value} {'GHz' if unit == 'ghz' else 'MHz'}"


# A level other than the base is built by a make call that names it.
def make_call():
    level = os.environ.get("VOQ_LEVEL", "voq_slice")
    return "make" if level == "voq_slice" else f"make LEVEL={level}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bump_sources.py FINAL_DEF MACRO_MW_TOML OUTPUT_TOML")
    def_path, macro_path, output_path = sys.argv[1:]
    die, found = straps(def_path)
    points = bumps(die, found)
    macros, estimates, grade = macro_power(macro_path)

    lines = [
        "# Generated by scripts/bump_sources.py from the final DEF and the macro power estimate.",
        f"# Run {make_call()} {output_path} after a change of the grid or of the estimate.",
        "[power]",
        "",
        "# BUMPS",
        f"# One bump per rail every {BUMP_PITCH_UM:g} um, VSS {RAIL_OFFSET_UM:g} um east and north of VDD,",
        f"# each feeding every {LAYER} strap of its rail under its pad, one point on each strap's centre.",
    ]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines += [f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points[rail]]
        lines.append("]")
    lines += ["", "# MACROS"]
    scaled = "" if grade == "900mhz" else f", scaled with the clock to the {grade_title(grade)} grade,"
    note = (f"The specification's estimates{scaled} are {estimates['fakeram7_256x256']:g} mW for a 256x256 macro "
            f"and {estimates['other']:g} mW for any other. The Liberty views already give each instance some "
            "power in the workload, so each figure is the estimate less the Liberty power of the least active "
            "instance of that macro at the typical corner. A macro whose least active instance draws the estimate by "
            "its Liberty power alone has no figure.")
    lines += ["# " + line for line in textwrap.wrap(note, 98)]
    for master in sorted(macros):
        lines.append(f"macro_mw.{master} = {macros[master]}")

    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    for rail in RAILS:
        print(f"{rail}: {len(points[rail])} feed points on {LAYER}")


if __name__ == "__main__":
    main()
