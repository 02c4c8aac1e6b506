#!/usr/bin/env python3
"""Write the patched design's description with its paths from the project's root.

Usage: design_json.py COPY OUT [--base DESCRIPTION] [--period NS]

COPY is a patched copy of the sources (a project root of its own, under the
build folder). Every file that the description names, the bench's too, is
taken from COPY, so that sign-off, which runs from the project's root, reads
the patched RTL and bench. A named file that the copy lacks is an error.
The description is COPY's design.json, or DESCRIPTION (a path from the
project's root). With --period, the core clock's period and target become
NS, for a speed grade.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("copy")
    parser.add_argument("out")
    parser.add_argument("--base")
    parser.add_argument("--period", type=float)
    args = parser.parse_args()
    copy, out = args.copy, args.out
    base = args.base or os.path.join(copy, "design.json")
    with open(base) as f:
        design = json.load(f)

    def moved(path):
        new = os.path.join(copy, path)
        if not os.path.exists(new):
            sys.exit(f"design_json.py: {new} is missing from the patched copy")
        return new

    design["files"] = [moved(p) for p in design["files"]]
    design["inc"] = [moved(p) for p in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(p) for p in bench["files"]]
    bench["inc"] = [moved(p) for p in bench.get("inc", [])]

    if args.period is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1:
            sys.exit(f"design_json.py: {base} has no single core_clk")
        clocks[0]["period_ns"] = args.period
        clocks[0]["target_ns"] = args.period

    with open(out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")
    print(f"design_json.py: {out}: {len(design['files'])} design files and "
          f"{len(bench['files'])} bench files from {copy}")


if __name__ == "__main__":
    main()
