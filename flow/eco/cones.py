#!/usr/bin/env python3
# =============================================================================
# cones.py : fan-in cones of changed registers, for the ECO
# =============================================================================
"""Usage: cones.py NETLIST REGISTERS OUT [--reuse LAYOUT_NETLIST] LIBERTY...

NETLIST is the synthesized top of the changed RTL and REGISTERS a pattern
(fnmatch) of the registers whose next state changed. OUT (JSON) lists each
gate of their fan-in cones with its connections, every net where a cone
starts (a register's output, a block's output, an input port, a constant or
a net of the layout), and the net that each register's D pin takes. OUT.tcl
holds the same as Tcl lists for the router.

With --reuse, a cone stops at each net whose function the layout's netlist
already has: both netlists are simulated on the same random register states,
and a net of the cone whose values over every state equal those of a layout
net is taken from the layout. The equivalence check of the result confirms
each such match.
"""
import fnmatch
import gzip
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},;.]")


# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------
def read_directions(paths, functions=None):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            text = f.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            directions.setdefault(cell_match.group(1), {})
        cell = None
        pin = None
        last_pin = None
        for line in text.splitlines():
            m = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if m:
                cell = m.group(1)
                continue
            m = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if m:
                pin = m.group(1)
                continue
            m = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if m and cell and pin:
                directions[cell][pin] = m.group(1)
                last_pin = pin
                pin = None
                continue
            m = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if m and cell and functions is not None:
                functions.setdefault(cell, {})[last_pin] = m.group(1)
    return directions


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_netlist(path):
    with open(path) as f:
        text = re.sub(r"/\*.*?\*/", "", f.read(), flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = []
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = [t for t in tokens[1:] if t not in (",",)]
            for name in names:
                if head in ("input", "output", "inout"):
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = head
                    else:
                        ports[name] = head
            continue
        if head == "assign":
            raise SystemExit(f"cones.py: assign statements are not handled: {statement.strip()[:80]}")
        master, name = tokens[0], tokens[1]
        connections = {}
        i = 2
        while i < len(tokens):
            if tokens[i] == ".":
                pin = tokens[i + 1]
                j = i + 3
                depth = 1
                value = []
                while depth:
                    t = tokens[j]
                    if t == "(":
                        depth += 1
                    elif t == ")":
                        depth -= 1
                        if not depth:
                            break
                    if t not in ("{", "}", ","):
                        value.append(t)
                    j += 1
                connections[pin] = value
                i = j + 1
            else:
                i += 1
        instances.append((master, name.lstrip("\\"), connections))
    return ports, instances


def bus_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - k}]", net) for k, net in enumerate(nets)]



# -----------------------------------------------------------------------------
# Simulation on random register states
# -----------------------------------------------------------------------------
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]((?:\$\S*)?)$")


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v: (" + expression + ")")


class Stimulus:
    """Random values for each start of a cone, the same in both netlists.

    Slot fields (8 bits) often equal one another and slice fields are mostly
    one-hot (a register holds it, so its inverting output is one-cold), so
    that the compares of the arbiter take both outcomes."""

    def __init__(self, seed=1):
        import random
        self.random = random.Random(seed)
        self.values = {}
        self.common_slot = [self.random.getrandbits(8) for _ in range(PATTERNS)]
        self.fields = {}

    def field(self, key, kind):
        if key not in self.fields:
            rows = []
            for p in range(PATTERNS):
                if kind == "slot" and self.random.random() < 0.6:
                    rows.append(self.common_slot[p])
                elif kind == "slice" and self.random.random() < 0.8:
                    rows.append(0xFF ^ (1 << self.random.randrange(8)))
                else:
                    rows.append(self.random.getrandbits(8))
            self.fields[key] = rows
        return self.fields[key]

    def value(self, key):
        if key in self.values:
            return self.values[key]
        name = key.split("/")[0]
        m = BUS_BIT.match(name)
        kind = "slot" if "slot" in name else "slice" if "slice" in name else None
        if m and kind and not name.startswith("u_slice_"):
            prefix, index = m.group(1), int(m.group(2))
            rows = self.field((prefix, index // 8), kind)
            bit = index % 8
            value = int("".join("1" if rows[p] >> bit & 1 else "0" for p in reversed(range(PATTERNS))), 2)
        else:
            value = self.random.getrandbits(PATTERNS)
        self.values[key] = value
        return value


class Simulator:
    def __init__(self, ports, instances, directions, functions, sequential, stimulus):
        self.driver = {}
        self.stimulus = stimulus
        self.functions = {}
        self.compiled = {}
        for master, name, connections in instances:
            if master not in directions:
                continue
            for pin, nets in connections.items():
                for bit_pin, net in bus_bits(pin, nets):
                    direction = directions[master].get(bit_pin, directions[master].get(pin))
                    if direction != "output":
                        continue
                    if sequential(master) or pin not in functions.get(master, {}):
                        self.driver[net] = ("start", f"{name}/{bit_pin}")
                    else:
                        self.driver[net] = ("gate", master, name, pin, connections)
        self.ports = ports
        self.values = {}
        self.all_functions = functions

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.all_functions[master][pin])
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        pending = set()
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                pending.discard(top)
                continue
            if re.match(r"\d+'[bh]", top):
                self.values[top] = MASK if int(top.split("'")[1][1:], 16) else 0
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = self.stimulus.value(top.lstrip("\\"))
                stack.pop()
                continue
            if source[0] == "start":
                self.values[top] = self.stimulus.value(source[1].lstrip("\\"))
                stack.pop()
                continue
            _, master, name, pin, connections = source
            inputs = {p: n[0] for p, n in connections.items() if p != pin and len(n) == 1}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                # A loop of gates (the clock select) is cut where it closes.
                if top in pending:
                    self.values[top] = self.stimulus.value(top.lstrip("\\"))
                    stack.pop()
                    continue
                pending.add(top)
                stack.extend(missing)
                continue
            function = self.gate(master, pin)
            self.values[top] = function({p: self.values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    netlist, pattern, out = sys.argv[1:4]
    rest = sys.argv[4:]
    layout_netlist = None
    if rest[0] == "--reuse":
        layout_netlist, rest = rest[1], rest[2:]
    functions = {}
    directions = read_directions(rest, functions)
    ports, instances = read_netlist(netlist)

    driver = {}
    by_name = {}
    for master, name, connections in instances:
        if master not in directions:
            sys.exit(f"cones.py: no Liberty for {master} ({name})")
        by_name[name] = (master, connections)
        for pin, nets in connections.items():
            for bit_pin, net in bus_bits(pin, nets):
                direction = directions[master].get(bit_pin, directions[master].get(pin))
                if direction is None:
                    sys.exit(f"cones.py: {master} has no pin {bit_pin}")
                if direction == "output":
                    driver[net] = (name, bit_pin)

    def sequential(master):
        pins = directions[master]
        return any(p in pins for p in ("CLK", "CLKN")) or master.startswith(("fakeregfile", "igu_")) \
            or master.startswith(("ICG", "DHL", "DLL"))

    registers = sorted(n for m, n, c in instances if sequential(m) and fnmatch.fnmatchcase(n, pattern))
    if not registers:
        sys.exit(f"cones.py: no register matches {pattern}")

    # Nets of the layout with the same function as a net of the new netlist
    reused = {}
    if layout_netlist:
        stimulus = Stimulus()
        new = Simulator(ports, instances, directions, functions, sequential, stimulus)
        layout_ports, layout_instances = read_netlist(layout_netlist)
        layout_instances = [i for i in layout_instances if i[0] in directions]
        layout_register_names = {n for m, n, c in layout_instances if sequential(m)}
        for register in registers:
            if register not in layout_register_names:
                sys.exit(f"cones.py: register {register} is not in the layout's netlist")
        old = Simulator(layout_ports, layout_instances, directions, functions, sequential, stimulus)
        changed_inputs = set()
        for m, n, c in layout_instances:
            if n in registers:
                changed_inputs.add(c["D"][0])
        signatures = {}
        for net, source in old.driver.items():
            if source[0] != "gate" or net in changed_inputs:
                continue
            value = old.value(net)
            if value in (0, MASK):
                continue
            rank = 1 if source[1].startswith(("BUF", "HB")) else 0
            best = signatures.get(value)
            if best is None or rank < best[0]:
                signatures[value] = (rank, net)
        print(f"cones.py: {len(signatures)} distinct functions among the layout's nets")
        reuse_lookup = signatures

    cone = {}
    starts = {}
    targets = {}
    stack = []
    for register in registers:
        master, connections = by_name[register]
        net = connections["D"][0]
        targets[register] = net
        stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"\d+'[bh]", net):
            starts[net] = {"kind": "constant", "value": int(net.split("'")[1][1:], 16 if "'h" in net else 2)}
            continue
        if layout_netlist and net in driver and not sequential(by_name[driver[net][0]][0]):
            value = new.value(net)
            if value in reuse_lookup:
                old_net = reuse_lookup[value][1].lstrip("\\")
                starts[net] = {"kind": "net", "name": old_net}
                reused[net] = old_net
                continue
        if net in driver:
            name, pin = driver[net]
            master, connections = by_name[name]
            if sequential(master):
                starts[net] = {"kind": "pin", "instance": name, "pin": pin}
                continue
            cone[name] = {"master": master, "pins": {}}
            for cell_pin, nets in connections.items():
                cone[name]["pins"][cell_pin] = nets[0]
                if directions[master][cell_pin] == "input":
                    stack.append(nets[0])
            continue
        if ports.get(net) == "input":
            starts[net] = {"kind": "port", "name": net}
            continue
        sys.exit(f"cones.py: net {net} has no driver")

    with open(out, "w") as f:
        json.dump({"registers": targets, "cells": cone, "starts": starts}, f, indent=1, sort_keys=True)
    def word(text):
        return "{" + str(text) + "}"

    with open(out + ".tcl", "w") as f:
        f.write("# Generated by flow/eco/cones.py from " + netlist + "\n")
        f.write("set eco_registers {\n")
        for register, net in sorted(targets.items()):
            f.write(f"  {{{word(register)} {word(net)}}}\n")
        f.write("}\nset eco_starts {\n")
        for net, start in sorted(starts.items()):
            if start["kind"] == "pin":
                f.write(f"  {{{word(net)} pin {word(start['instance'])} {word(start['pin'])}}}\n")
            elif start["kind"] == "port":
                f.write(f"  {{{word(net)} port {word(start['name'])} {{}}}}\n")
            elif start["kind"] == "net":
                f.write(f"  {{{word(net)} net {word(start['name'])} {{}}}}\n")
            else:
                f.write(f"  {{{word(net)} constant {start['value']} {{}}}}\n")
        f.write("}\nset eco_cells {\n")
        for name, cell in sorted(cone.items()):
            pins = " ".join(f"{word(p)} {word(n)}" for p, n in sorted(cell["pins"].items()))
            f.write(f"  {{{word(name)} {cell['master']} {{{pins}}}}}\n")
        f.write("}\n")

    kinds = {}
    for start in starts.values():
        kinds[start["kind"]] = kinds.get(start["kind"], 0) + 1
    print(f"cones.py: {len(registers)} registers, {len(cone)} cells in their cones, "
          f"starts {', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}")


if __name__ == "__main__":
    main()
