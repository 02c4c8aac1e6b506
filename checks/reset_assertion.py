#!/usr/bin/env python3
# ============================================================================
# reset_assertion.py : loads of the reset synchronizers' outputs
# ============================================================================
"""Usage: reset_assertion.py NETLIST LIBERTY... --sync INSTANCE... [--allow PATTERN...]

A reset synchronizer's last stage clears asynchronously, so its output falls
at any phase of the clock. A register that this output clears may see it
directly, since every such register is cleared by the next edge. Any other
register must see the reset only through a copy that asserts at a clock edge.

The check follows each last stage's output forward through combinational
cells of the netlist to every register, latch, clock gate and macro pin that
it reaches. A flip-flop's data pin passes when, over random values of every
other input of its cone, with the scan controls at 0 and the other listed
synchronizers released, the reset either
leaves it unchanged or holds it at one value: the reset clears it where it
acts. That is a random test, not a proof. Every other pin reached fails,
unless a PATTERN (fnmatch, on the instance name) allows it. The check also fails on a
synchronizer that it cannot find and on a connected cell that no Liberty
describes.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys

PATTERNS = 256
MASK = (1 << PATTERNS) - 1
CASE_PORTS = {"scan_mode": 0, "scan_en": 0}


def read_liberty(paths):
    """Cell name to (output pin functions, sequential flag, clock gate flag)."""
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
    bus_re = re.compile(r"^\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    func_re = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    seq_re = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            cell = None
            pin = None
            for line in f:
                m = cell_re.match(line)
                if m:
                    cell = m.group(1)
                    cells.setdefault(cell, [{}, False, False])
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
                    cells[cell][0].setdefault(pin, None)
                    continue
                m = func_re.match(line)
                if m and pin is not None and pin in cells[cell][0]:
                    cells[cell][0][pin] = m.group(1)
                    continue
                if seq_re.search(line):
                    cells[cell][1] = True
                if "clock_gating_integrated_cell" in line:
                    cells[cell][1] = True
                    cells[cell][2] = True
    return cells


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), and assigns."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    inst_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    conn_re = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for module in text.split("endmodule"):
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
    for m in re.finditer(r"assign\s+(\\\S+|[\w$\[\].]+)\s*=\s*(\\\S+|[\w$\[\].]+|1'b[01])\s*;", text):
        assigns.append((m.group(1).lstrip("\\"), m.group(2).lstrip("\\")))
    return instances, assigns


def parse_function(text):
    """A Liberty function as a nested tuple: ('pin', name), ('const', v), (op, ...)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(f"unread tokens in function {text!r}")
    return tree


def evaluate(tree, pin_value):
    kind = tree[0]
    if kind == "pin":
        return pin_value(tree[1])
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], pin_value) & MASK
    left = evaluate(tree[1], pin_value)
    right = evaluate(tree[2], pin_value)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--sync", nargs="+", required=True)
    parser.add_argument("--allow", nargs="*", default=[])
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)

    loads = {}
    drivers = {}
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
            if pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in assigns:
        loads.setdefault(right, []).append(("=" + left, "A"))
        aliases[left] = right
    if unknown:
        print(f"reset_assertion: FAIL, no Liberty for cells {', '.join(sorted(unknown))}")
        return 1
    trees = {}
    for cell, (outputs, _, _) in cells.items():
        for pin, text in outputs.items():
            if text:
                trees[(cell, pin)] = parse_function(text)

    # Last stage of each synchronizer and its output nets
    last_stages = {}
    for sync in args.sync:
        last_stages[sync] = [name for name in by_name
                             if name.startswith(sync + ".stage2") and cells[by_name[name][0]][1]]

    def output_values(name, in_reset):
        cell, pins = by_name[name]
        values = {}
        for pin, net in pins.items():
            if pin in cells[cell][0]:
                # In reset the stage holds 0, so QN holds 1.
                held = 0 if in_reset else 1
                values[net] = MASK if (held ^ pin.startswith("QN")) else 0
        return values

    rng = random.Random(1)
    failed = False
    for sync in args.sync:
        last = last_stages[sync]
        if len(last) != 1:
            print(f"reset_assertion: FAIL, {sync} has {len(last)} last stages in the netlist")
            failed = True
            continue
        start = output_values(last[0], True)
        # The other synchronizers stay released: each reset is judged alone,
        # since a joint reset clears everything.
        others_released = {}
        for other, stages in last_stages.items():
            if other != sync and len(stages) == 1:
                others_released.update(output_values(stages[0], False))

        # Pins reached
        reached = set()
        seen_nets = set()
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
                outputs, sequential, _ = cells[load_cell]
                if sequential or not outputs:
                    reached.add((name, pin))
                    continue
                for out_pin in outputs:
                    if out_pin in load_pins:
                        queue.append(load_pins[out_pin])

        # Values with the reset asserted and released, over the same random
        # values of every other cone input
        leaves = {}
        asserted = dict(others_released, **start)
        released = dict(others_released, **{net: ~value & MASK for net, value in start.items()})
        values = asserted

        def net_value(net, depth=0):
            if net in values:
                return values[net]
            if net in aliases:
                value = net_value(aliases[net], depth + 1)
            elif net in ("1'b1", "1'b0"):
                value = MASK if net.endswith("1") else 0
            elif net in CASE_PORTS:
                value = MASK if CASE_PORTS[net] else 0
            elif net in drivers and depth < 400:
                name, pin = drivers[net]
                driver_cell, driver_pins = by_name[name]
                tree = trees.get((driver_cell, pin))
                if cells[driver_cell][1] or tree is None:
                    value = leaves.setdefault(net, rng.getrandbits(PATTERNS))
                else:
                    value = evaluate(tree, lambda p: net_value(driver_pins[p], depth + 1)
                                     if p in driver_pins else leaves.setdefault((name, p), rng.getrandbits(PATTERNS)))
            else:
                value = leaves.setdefault(net, rng.getrandbits(PATTERNS))
            values[net] = value
            return value

        cleared = []
        others = []
        for name, pin in sorted(reached):
            load_cell, load_pins = by_name[name]
            _, sequential, gate = cells[load_cell]
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow):
                cleared.append((name, pin, "allowed"))
                continue
            if pin.startswith(("RESET", "SET")) and sequential and not gate:
                cleared.append((name, pin, "asynchronous clear"))
                continue
            if pin == "D" and sequential and not gate:
                values = asserted
                in_reset = net_value(load_pins[pin])
                values = released
                out_of_reset = net_value(load_pins[pin])
                acts = in_reset ^ out_of_reset
                if (in_reset & acts) in (0, acts):
                    cleared.append((name, pin, "held where the reset acts"))
                    continue
            others.append((name, pin))
        print(f"reset_assertion: {sync}: {len(reached)} register pins reached, {len(cleared)} cleared by the "
              f"reset or allowed, {len(others)} others")
        for name, pin in others[:40]:
            print(f"  reached {name} pin {pin}, which the reset does not clear")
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
