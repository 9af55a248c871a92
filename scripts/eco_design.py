#!/usr/bin/env python3
"""Write the design description of the ECO's patched sources for the sign-off configuration.

usage: eco_design.py PATCHED_DESIGN_JSON SOURCE_FOLDER OUTPUT

Sign-off reads the files that a design description names from the project's root, so every source
and bench file of the patched copy gets the copy's folder in front of its path.
"""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, folder, output = sys.argv[1:]
    with open(path) as stream:
        design = json.load(stream)
    prefix = folder.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    for key in ("spec", "model"):
        design[key] = prefix + design[key]
    with open(output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
