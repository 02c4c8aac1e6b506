#!/usr/bin/env python3
# ============================================================================
# edit_map.py : reorder or shorten one chain of a chain map
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--mode", choices=("swap", "short"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.map) as handle:
        lines = handle.read().splitlines()
    chain = str(arguments.chain)
    rows = {int(line.split("\t")[2]): index for index, line in enumerate(lines)
            if line.split("\t")[:2] == ["element", chain]}
    first = rows.get(arguments.position)
    second = rows.get(arguments.position + 1)
    if first is None or second is None:
        raise SystemExit(f"chain {chain} has no elements {arguments.position} and {arguments.position + 1}")

    # A swap keeps each row's position and trades everything after it. A
    # short chain loses one flop and its chain row counts one fewer, so the
    # map stays consistent in itself.
    if arguments.mode == "swap":
        head_a, tail_a = lines[first].split("\t")[:3], lines[first].split("\t")[3:]
        head_b, tail_b = lines[second].split("\t")[:3], lines[second].split("\t")[3:]
        lines[first] = "\t".join(head_a + tail_b)
        lines[second] = "\t".join(head_b + tail_a)
        print(f"chain {chain}: elements {arguments.position} and {arguments.position + 1} trade places")
    else:
        if lines[first].split("\t")[3] != "flop":
            raise SystemExit(f"chain {chain} element {arguments.position} is not a flop")
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[:2] == ["chain", chain]:
                fields[4] = str(int(fields[4]) - 1)
                lines[index] = "\t".join(fields)
            elif fields[:2] == ["element", chain] and int(fields[2]) > arguments.position:
                fields[2] = str(int(fields[2]) - 1)
                lines[index] = "\t".join(fields)
        del lines[first]
        print(f"chain {chain}: element {arguments.position} left out, length one less")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
