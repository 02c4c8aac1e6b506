#!/usr/bin/env python3
# ============================================================================
# edit_netlist.py : drive one output port of a netlist with X
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="port bit, such as elem_valid[5]")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    driver = re.compile(r"\.(Y|Q|QN)\(" + re.escape(arguments.port) + r"\)")
    if len(driver.findall(text)) != 1:
        raise SystemExit(f"{arguments.port} has no single driving cell pin")
    dangling = "unknown_" + re.sub(r"\W", "_", arguments.port)
    text = driver.sub(lambda match: f".{match.group(1)}({dangling})", text)
    end = text.rindex("endmodule")
    text = text[:end] + f" assign {arguments.port} = 1'bx;\n" + text[end:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.port} is assigned X; its driver now drives {dangling}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
