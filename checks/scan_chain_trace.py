#!/usr/bin/env python3
# ============================================================================
# scan_chain_trace.py : scan chains of a netlist against the chain map
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]=]")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)[0-9a-z]*x")
INVERTER = re.compile(r"^INVx")
SEARCH_DEPTH = 64


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            items = []
            while tokens[position] != "}":
                if tokens[position] != ",":
                    items.append(tokens[position])
                position += 1
            position += 1
            return items
        position += 1
        return [tokens[position - 1]]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = 1
            if words and words[0] == "[":
                width = abs(int(words[1]) - int(words[3])) + 1
                words = words[5:]
            for word in words:
                if word != ",":
                    module.ports[word] = (token, width)
            position = end + 1
        elif token in ("wire", "reg", "supply0", "supply1"):
            position = tokens.index(";", position) + 1
        elif token == "assign":
            target = tokens[position + 1]
            source = tokens[position + 3]
            module.assigns.append((target, source))
            position = tokens.index(";", position) + 1
        else:
            cell = token
            name = tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = expression()
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances[name] = (cell, pins)
    return modules


class Graph:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, blocks):
        self.module = module
        self.loads = defaultdict(list)
        self.outputs = {}
        for name, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, nets in pins.items():
                if block is not None:
                    direction, width = block.ports.get(pin, ("input", len(nets)))
                    output = direction == "output"
                else:
                    width = len(nets)
                    output = pin in OUTPUT_PINS or pin == "rdata_out"
                for index, net in enumerate(nets):
                    bit = width - 1 - index if width > 1 else None
                    if output:
                        self.outputs[(name, pin, bit)] = net
                    else:
                        self.loads[net].append((name, pin, bit))
        for target, source in module.assigns:
            self.loads[source].append(("=" + target, "A", None))
            self.outputs[("=" + target, "Y", None)] = target

    def cell(self, name):
        if name.startswith("="):
            return "assign"
        return self.module.instances[name][0]


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def next_stops(graph, net, end_ports, slices):
    """Chain inputs reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0, 0)]
    seen = {net}
    while queue:
        current, inversion, depth = queue.pop(0)
        if current in end_ports:
            found.append(("port", current, None, inversion))
        for name, pin, bit in graph.loads.get(current, []):
            cell = graph.cell(name)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, None, inversion))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, None, inversion))
            elif cell in slices and pin == "scan_in":
                found.append(("slice", name, bit, inversion))
            elif depth < SEARCH_DEPTH and (BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign"):
                following = graph.outputs.get((name, "Y", None))
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, inversion ^ (1 if INVERTER.match(cell) else 0), depth + 1))
    return found


def trace_chain(graph, start, end_ports, slices):
    """Elements of one chain, its inversion and its last port, or an error."""
    elements = []
    inversion = 0
    net = start
    visited = set()
    while True:
        stops = next_stops(graph, net, end_ports, slices)
        if len(stops) != 1:
            names = ", ".join(plain(stop[1]) for stop in stops) or "nothing"
            return elements, inversion, None, f"net {plain(net)} reaches {names}"
        kind, name, bit, path_inversion = stops[0]
        inversion ^= path_inversion
        if kind == "port":
            return elements, inversion, name, None
        if (name, bit) in visited:
            return elements, inversion, None, f"chain loops at {plain(name)}"
        visited.add((name, bit))
        if kind == "flop":
            elements.append(("flop", plain(name)))
            inversion ^= 1
            net = graph.outputs.get((name, "QN", None))
        elif kind == "latch":
            elements.append(("latch", plain(name)))
            net = graph.outputs.get((name, "Q", None))
        else:
            chain = slices[graph.cell(name)][bit]
            if chain["error"]:
                return elements, inversion, None, f"{name} chain {bit}: {chain['error']}"
            elements.append(("slice", f"{name}/{bit}", chain))
            inversion ^= chain["inversion"]
            net = graph.outputs.get((name, "scan_out", bit))
        if net is None:
            return elements, inversion, None, f"{plain(name)} has no scan output net"


MAP_TITLE = "# Generated by flow/chain_map.tcl from "


def read_map(path):
    """Chain rows and elements of a chain map, which must parse whole."""
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(MAP_TITLE):
        raise SystemExit(f"{path}: not a chain map written by flow/chain_map.tcl")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "chain" and len(fields) == 10:
                chain = chains.setdefault(int(fields[1]), {"elements": []})
                chain.update(scan_in=fields[2], scan_out=fields[3], length=int(fields[4]),
                             lockups=int(fields[5]), inverting=int(fields[6]))
                continue
            if fields[0] == "element" and len(fields) == 9 and fields[3] in ("flop", "lockup", "slice"):
                chain = chains.setdefault(int(fields[1]), {"elements": []})
                chain["elements"].append({"position": int(fields[2]), "kind": fields[3], "name": fields[4],
                                          "cell": fields[5], "clock": fields[6], "edge": fields[7],
                                          "pins": fields[8]})
                continue
        except ValueError:
            pass
        raise SystemExit(f"{path}:{number}: unparsed line: {line[:80]}")
    for number, chain in chains.items():
        if "length" not in chain:
            raise SystemExit(f"{path}: chain {number} has elements but no chain row")
        positions = [element["position"] for element in chain["elements"]]
        if positions != list(range(len(positions))):
            raise SystemExit(f"{path}: chain {number} positions are not 0 to {len(positions) - 1} in order")
    return chains


def expand_map(chain, slice_map):
    """Names and clocks of a map chain in shift order, slice chains opened."""
    names = []
    clocks = []
    flops = 0
    for element in chain["elements"]:
        if element["kind"] == "slice":
            match = re.fullmatch(r"scan_in\[(\d+)\]>scan_out\[\1\]", element["pins"])
            inner = slice_map.get(int(match.group(1))) if match else None
            if inner is None:
                raise SystemExit(f"map element {element['name']} {element['pins']}: no such slice chain")
            inner_names, inner_clocks, inner_flops = expand_map(inner, {})
            names.extend(f"{element['name']}/{name}" for name in inner_names)
            clocks.extend(inner_clocks)
            flops += inner_flops
        else:
            names.append(element["name"])
            clocks.append("lockup" if element["kind"] == "lockup" else element["clock"])
            flops += element["kind"] == "flop"
    return names, clocks, flops


def describe(elements):
    """Flops, latches, member names and first and last instance."""
    flops = 0
    latches = 0
    names = []
    for element in elements:
        if element[0] == "slice":
            chain = element[2]
            flops += chain["flops"]
            latches += chain["latches"]
            names.extend(f"{element[1].split('/')[0]}/{name}" for name in chain["names"])
        else:
            flops += element[0] == "flop"
            latches += element[0] == "latch"
            names.append(element[1])
    return flops, latches, names


def trace_level(path, design, chain_count, slices, blocks):
    modules = read_netlist(path)
    if design not in modules:
        raise SystemExit(f"{path}: no module {design}")
    module = modules[design]
    graph = Graph(module, blocks)
    end_ports = {f"scan_out[{chain}]" for chain in range(chain_count)}
    chains = []
    for chain in range(chain_count):
        elements, inversion, end, error = trace_chain(graph, f"scan_in[{chain}]", end_ports, slices)
        if end is not None and end != f"scan_out[{chain}]":
            error = f"ends at {end}"
        flops, latches, names = describe(elements)
        chains.append({"chain": chain, "elements": elements, "inversion": inversion, "flops": flops,
                       "latches": latches, "names": names, "error": error})
    scan_flops = sum(1 for cell, _ in module.instances.values() if SCAN_FLOP.match(cell))
    return chains, scan_flops, module


def compare_map(chains, chain_map, slice_map):
    """Map length of each chain and the first position where the netlist differs."""
    for chain in chains:
        entry = chain_map.get(chain["chain"])
        if entry is None:
            entry = {"elements": [], "length": 0, "lockups": 0, "inverting": -1}
        expected, clocks, counted = expand_map(entry, slice_map)
        chain["clocks"] = clocks
        chain["map_flops"] = entry["length"]
        chain["map_lockups"] = entry["lockups"]
        chain["map_inverting"] = entry["inverting"]
        chain["map_names"] = expected or ["-"]
        traced = chain["names"]
        if counted != entry["length"] or clocks.count("lockup") != entry["lockups"]:
            chain["map"] = "inconsistent"
            if chain["error"] is None:
                chain["error"] = (f"map length {entry['length']} and {entry['lockups']} lockups, "
                                  f"elements {counted} flops and {clocks.count('lockup')} lockups")
            continue
        if traced == expected and expected:
            chain["map"] = "same"
            if chain["error"] is None and chain["inversion"] != entry["inverting"]:
                chain["error"] = f"map inverting {entry['inverting']}, netlist {chain['inversion']}"
            continue
        position = next((k for k, (a, b) in enumerate(zip(traced, expected)) if a != b), min(len(traced), len(expected)))
        chain["map"] = f"differs at {position}"
        if chain["error"] is None:
            chain["error"] = (f"map position {position}: netlist {traced[position] if position < len(traced) else 'end'}, "
                              f"map {expected[position] if position < len(expected) else 'end'}")


def clock_crossings(level, chains):
    """Map entries by clock, and a lockup latch at every change of clock."""
    clocks = defaultdict(int)
    crossings = 0
    unlocked = 0
    for chain in chains:
        previous = None
        latched = False
        for clock in chain["clocks"]:
            clocks[clock] += 1
            if clock == "lockup":
                latched = True
                continue
            if previous is not None and clock != previous:
                crossings += 1
                if not latched:
                    unlocked += 1
                    print(f"TRACE {level} chain {chain['chain']}: {previous} to {clock} without a lockup latch")
            previous = clock
            latched = False
    domains = ", ".join(f"{clock} {entries}" for clock, entries in sorted(clocks.items()))
    print(f"TRACE {level} map entries {domains}; clock crossings {crossings}, without lockup {unlocked}")
    return unlocked == 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-map", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-map")
    parser.add_argument("--out", required=True, help="folder of the reports")
    arguments = parser.parse_args()

    levels = []
    slice_map = read_map(arguments.slice_map)
    slice_chains, slice_flops, slice_module = trace_level(arguments.slice_netlist, "igu_slice", 4, {}, {})
    compare_map(slice_chains, slice_map, slice_map)
    levels.append(("igu_slice", slice_chains, slice_flops, 4))

    if arguments.top_netlist:
        slices = {"igu_slice": {chain["chain"]: chain for chain in slice_chains}}
        top_chains, top_flops, _ = trace_level(arguments.top_netlist, "igu_top", 36, slices,
                                               {"igu_slice": slice_module})
        compare_map(top_chains, read_map(arguments.top_map), slice_map)
        levels.append(("igu_top", top_chains, top_flops + 8 * slice_flops, 36))

    # The shift length and the inversion come from the map.
    failed = False
    for level, chains, scan_flops, count in levels:
        with open(f"{arguments.out}/chain_map_{level}.tsv", "w") as report, \
             open(f"{arguments.out}/expect_{level}.txt", "w") as expect:
            report.write("chain\tscan_in\tscan_out\tlength\tflops\tlockups\tinverting\tnetlist\tfirst\tlast\n")
            for chain in chains:
                inversion = chain["map_inverting"]
                report.write(f"{chain['chain']}\tscan_in[{chain['chain']}]\tscan_out[{chain['chain']}]\t"
                             f"{chain['map_flops'] + chain['map_lockups']}\t{chain['map_flops']}\t"
                             f"{chain['map_lockups']}\t{inversion}\t{chain['map']}\t"
                             f"{chain['map_names'][0]}\t{chain['map_names'][-1]}\n")
                expect.write(f"{chain['chain']} {chain['map_flops']} {inversion}\n")
                if chain["error"]:
                    failed = True
                    print(f"TRACE {level} chain {chain['chain']}: {chain['error']}")
        if not clock_crossings(level, chains):
            failed = True
        chained = sum(chain["flops"] for chain in chains)
        lengths = [chain["map_flops"] + chain["map_lockups"] for chain in chains]
        errors = sum(1 for chain in chains if chain["error"])
        print(f"TRACE {level} chains {count} scan flops {scan_flops} chained {chained} "
              f"lockups {sum(chain['latches'] for chain in chains)} map length {min(lengths)} to {max(lengths)} "
              f"faults {errors}")
        if chained != scan_flops:
            failed = True
            print(f"TRACE {level}: {scan_flops - chained} scan flops are on no chain")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
