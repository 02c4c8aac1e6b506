#!/usr/bin/env python3
# ============================================================================
# reset_assertion.py : loads of the reset synchronizers' outputs
# ============================================================================
"""Usage: reset_assertion.py NETLIST LIBERTY... --sync INSTANCE... --allow PATTERN...

A reset synchronizer's last stage clears asynchronously, so its output falls
at any phase of the clock. Every register that sees that output must be a
listed copy that samples it, so that the rest of the domain sees the
assertion at a clock edge. The check follows each last stage's output
forward through combinational cells and lists every register, latch, clock
gate or macro pin that it reaches. It fails on any that no PATTERN (an
fnmatch pattern on the instance name) allows, on a synchronizer it cannot
find, and on a connected cell that no Liberty describes.
"""
import argparse
import fnmatch
import gzip
import re
import sys


def read_liberty(paths):
    """Cell name to (output pins, sequential flag)."""
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
    bus_re = re.compile(r"^\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    seq_re = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            cell = None
            pin = None
            for line in f:
                m = cell_re.match(line)
                if m:
                    cell = m.group(1)
                    cells.setdefault(cell, [set(), False])
                    pin = None
                    continue
                if cell is None:
                    continue
                m = pin_re.match(line) or bus_re.match(line)
                if m:
                    pin = m.group(1)
                    continue
                m = dir_re.match(line)
                if m and pin is not None and m.group(1) == "output":
                    cells[cell][0].add(pin)
                    continue
                if seq_re.search(line):
                    cells[cell][1] = True
    return cells


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), nets with bits flattened."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")
    instances = []
    inst_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    conn_re = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for module in body:
        for statement in module.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in (
                    "module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            m = inst_re.match(statement)
            if not m:
                continue
            cell, name, conns = m.group(1), m.group(2), m.group(3)
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pm in conn_re.finditer(conns):
                net = pm.group(2).strip()
                if net.startswith("\\"):
                    net = net[1:].strip()
                pins[pm.group(1)] = net
            instances.append((cell, name, pins))
    assigns = []
    for m in re.finditer(r"assign\s+(\\\S+|[\w$\[\].]+)\s*=\s*(\\\S+|[\w$\[\].]+)\s*;", text):
        assigns.append((m.group(1).lstrip("\\"), m.group(2).lstrip("\\")))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--sync", nargs="+", required=True)
    parser.add_argument("--allow", nargs="*", default=[])
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)

    # Net to the instance pins that it drives
    loads = {}
    unknown = set()
    by_name = {}
    for cell, name, pins in instances:
        by_name[name] = (cell, pins)
        if cell not in cells:
            if pins:
                unknown.add(cell)
            continue
        outputs = cells[cell][0]
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        loads.setdefault(right, []).append(("=" + left, "A"))
    if unknown:
        print(f"reset_assertion: FAIL, no Liberty for cells {', '.join(sorted(unknown))}")
        return 1

    failed = False
    for sync in args.sync:
        last = [name for name in by_name if name.startswith(sync + ".stage2")]
        last = [name for name in last if cells[by_name[name][0]][1]]
        if len(last) != 1:
            print(f"reset_assertion: FAIL, {sync} has {len(last)} last stages in the netlist")
            failed = True
            continue
        cell, pins = by_name[last[0]]
        start = [net for pin, net in pins.items() if pin in cells[cell][0]]
        seen_nets = set()
        reached = set()
        queue = list(start)
        while queue:
            net = queue.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for name, pin in loads.get(net, []):
                if name.startswith("="):
                    queue.append(name[1:])
                    continue
                load_cell, load_pins = by_name[name]
                if cells[load_cell][1] or not cells[load_cell][0]:
                    reached.add((name, pin))
                    continue
                for out_pin in cells[load_cell][0]:
                    if out_pin in load_pins:
                        queue.append(load_pins[out_pin])
        allowed = [(n, p) for n, p in reached if any(fnmatch.fnmatchcase(n, a) for a in args.allow)]
        others = sorted(set(reached) - set(allowed))
        print(f"reset_assertion: {sync}: {len(reached)} register pins reached, {len(allowed)} allowed copies, "
              f"{len(others)} others")
        for name, pin in others[:40]:
            print(f"  reached {name} pin {pin}")
        if len(others) > 40:
            print(f"  and {len(others) - 40} more")
        if not reached:
            print(f"reset_assertion: FAIL, {sync} reaches no register, so its output was not found")
            failed = True
        if others:
            failed = True
    print("reset_assertion: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
