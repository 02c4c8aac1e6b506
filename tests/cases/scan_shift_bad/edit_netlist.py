#!/usr/bin/env python3
# ============================================================================
# edit_netlist.py : break or reorder one scan chain of a netlist
# ============================================================================

import argparse
import re
import sys


def map_names(path, chain):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[0] == "element" and fields[1] == str(chain):
                rows.append((int(fields[2]), fields[4]))
    return [name for _, name in sorted(rows)]


def block(text, name):
    """Start and end of an instance statement, found by its name."""
    for form in ("\\" + name + " ", name + " "):
        match = re.search(r"\s" + re.escape(form) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.start())
    raise SystemExit(f"no instance {name}")


def pin_net(text, name, pin):
    start, end = block(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)", text[start:end])
    if match is None:
        raise SystemExit(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = block(text, name)
    statement = re.sub(r"\." + pin + r"\((.*?)\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--mode", choices=("break", "swap"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    names = map_names(arguments.map, arguments.chain)
    first = names[arguments.position]
    second = names[arguments.position + 1]

    if arguments.mode == "break":
        text = set_pin(text, second, "SI", pin_net(text, first, "SI"))
        print(f"chain {arguments.chain}: {second} takes the scan input of {first}, which drops out")
    else:
        third = names[arguments.position + 2]
        before = pin_net(text, first, "SI")
        first_out = pin_net(text, first, "QN")
        second_out = pin_net(text, second, "QN")
        if pin_net(text, second, "SI") != first_out or pin_net(text, third, "SI") != second_out:
            raise SystemExit("the two flops are not joined directly; take another position")
        text = set_pin(text, second, "SI", before)
        text = set_pin(text, first, "SI", second_out)
        text = set_pin(text, third, "SI", first_out)
        print(f"chain {arguments.chain}: {first} and {second} trade places")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
