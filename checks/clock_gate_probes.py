#!/usr/bin/env python3
# ============================================================================
# clock_gate_probes.py : clock gate pins for the scan capture cycle
# ============================================================================

import argparse
import re
import sys

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
INSTANCE = r"^\s*({cells})\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\("
SLICE = re.compile(r"^\s*igu_slice\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PINS = (("CLK", "gate_clock_in"), ("ENA", "gate_enable"), ("SE", "gate_test"), ("GCLK", "gate_clock"))


def gate_cells(paths):
    """Cells that a library marks as integrated clock gates."""
    cells = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if "clock_gating_integrated_cell" in text[start:end]:
                cells.add(name)
    return cells


def gates(path, cells):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(INSTANCE.format(cells="|".join(sorted(cells))), re.M)
    return [name for _, name in pattern.findall(text)], text


def scope(parent, name):
    # An escaped name ends at white space, which must stay before the next dot.
    return f"{parent}.{name} " if name.startswith("\\") else f"{parent}.{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    arguments = parser.parse_args()

    cells = gate_cells(arguments.liberty)
    if not cells:
        raise SystemExit("clock_gate_probes: the libraries mark no cell as a clock gate")
    slice_gates, _ = gates(arguments.slice_netlist, cells)
    if arguments.top_netlist:
        top_gates, top_text = gates(arguments.top_netlist, cells)
        slices = SLICE.findall(top_text)
        if not slices:
            raise SystemExit(f"clock_gate_probes: no igu_slice in {arguments.top_netlist}")
        paths = [scope("dut", gate) for gate in top_gates]
        for instance in slices:
            paths += [scope(scope("dut", instance), gate) for gate in slice_gates]
    else:
        paths = [scope("dut", gate) for gate in slice_gates]
    if not paths:
        raise SystemExit("clock_gate_probes: no clock gate in the netlists")

    with open(arguments.out, "w") as handle:
        handle.write(f"localparam int GATES = {len(paths)};\n")
        for pin, wire in PINS:
            bits = ",\n".join(f"  {path}.{pin}" for path in reversed(paths))
            handle.write(f"wire [GATES-1:0] {wire} = {{\n{bits}\n}};\n")
        names = ",\n".join(f'  "{path.replace(chr(92), "").replace(" ", "")}"' for path in paths)
        handle.write(f"string gate_names [GATES] = '{{\n{names}\n}};\n")
    print(f"clock_gate_probes: {len(paths)} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
