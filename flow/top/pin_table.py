#!/usr/bin/env python3
# =============================================================================
# pin_table.py : signal pin shapes of a top layout, from its DEF
# =============================================================================
"""Usage: pin_table.py DEF OUT

Writes one line a signal pin: name, layer and the pin's rectangle in um
(x0 y0 x1 y1, absolute). Supply pins are left out. A pin with no shape, more
than one shape or an unread statement stops the script.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, out_path = sys.argv[1:]
    text = open(def_path).read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        sys.exit(f"pin_table.py: no UNITS or PINS section in {def_path}")
    dbu = int(units.group(1))

    rows = []
    for entry in pins.group(2).split(";")[:-1]:
        entry = entry.strip()
        name = re.match(r"- (\S+)", entry)
        if not name:
            sys.exit(f"pin_table.py: unread pin entry '{entry[:60]}'")
        name = name.group(1).replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            sys.exit(f"pin_table.py: pin {name} has {len(shapes)} shapes or no placement")
        layer, x0, y0, x1, y1 = shapes[0]
        px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
        if orient != "N":
            sys.exit(f"pin_table.py: pin {name} has orientation {orient}")
        box = [px + int(x0), py + int(y0), px + int(x1), py + int(y1)]
        rows.append((name, layer, *[v / dbu for v in box]))

    with open(out_path, "w") as out:
        out.write(f"# Signal pins of {def_path}, written by flow/top/pin_table.py\n")
        out.write("# name layer x0 y0 x1 y1 (um)\n")
        for row in rows:
            out.write("{} {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*row))
    print(f"pin_table.py: {len(rows)} signal pins to {out_path}")


if __name__ == "__main__":
    main()
