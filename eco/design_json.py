#!/usr/bin/env python3
"""Write the patched design's description with its paths from the project's root.

Usage: design_json.py COPY OUT

COPY is a patched copy of the sources (a project root of its own, under the
build folder). Every file that design.json names, the bench's too, is taken
from COPY, so that sign-off, which runs from the project's root, reads the
patched RTL and bench. A named file that the copy lacks is an error.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    copy, out = sys.argv[1], sys.argv[2]
    with open(os.path.join(copy, "design.json")) as f:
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
    with open(out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")
    print(f"design_json.py: {out}: {len(design['files'])} design files and "
          f"{len(bench['files'])} bench files from {copy}")


if __name__ == "__main__":
    main()
