#!/usr/bin/env python3
# ============================================================================
# top_activity.py : net value changes to pin activity, one window
# ============================================================================
import argparse
import gzip
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--vcd", required=True, help="value changes of the top's nets")
parser.add_argument("--netlist", required=True, help="the top's netlist")
parser.add_argument("--scope", required=True, help="the top's instance in the dump, such as igu_tb.dut")
parser.add_argument("--skip-master", action="append", default=[], help="cells whose pins stay out")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--out", required=True, help="VCD of the window, gzip'd when it ends in .gz")
args = parser.parse_args()


def fail(message):
    sys.exit(f"top_activity: {message}")


# ----------------------------------------------------------------------------
# Pins of the top's own cells, by net
# ----------------------------------------------------------------------------
# Names are written as the timing tools spell a path: brackets, dividers and
# backslashes inside an escaped instance name are escaped.
def path_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]/\\])", r"\\\1", name[1:])
    return name


text = Path(args.netlist).read_text()
module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    fail(f"no module in {args.netlist}")
body = module.group(3)
port_names = set(re.findall(r"\w+", module.group(2)))
if re.search(r"^\s*assign\b", body, re.M):
    fail(f"assign statements in {args.netlist} are not read")

pins_of_net = {}
cells = 0
skipped = 0
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
for master, instance, connections in instance_pattern.findall(body):
    if master in ("wire", "input", "output", "inout", "assign"):
        continue
    if master in args.skip_master:
        skipped += 1
        continue
    found = False
    for pin, net in pin_pattern.findall(connections):
        if not net:
            continue
        if not re.fullmatch(r"[\w$]+(\[\d+\])?", net):
            fail(f"unread connection .{pin}({net}) of {instance}")
        pins_of_net.setdefault(net, []).append(f"{path_name(instance)}/{pin}")
        found = True
    cells += found
if cells == 0:
    fail(f"no cells with connections in {args.netlist}")

# ----------------------------------------------------------------------------
# Header of the dump
# ----------------------------------------------------------------------------
if args.vcd.endswith(".gz"):
    source = gzip.open(args.vcd, "rt")
else:
    source = open(args.vcd)

scope_path = args.scope.split(".")
scopes = []
timescale = None
bits_of_id = {}           # dump id -> list of net keys, most significant first
ports = set()
line = source.readline()
while line and "$enddefinitions" not in line:
    words = line.split()
    if not words:
        line = source.readline()
        continue
    if words[0] == "$timescale":
        statement = words[1:]
        while "$end" not in statement:
            statement += source.readline().split()
        timescale = " ".join(statement[:statement.index("$end")])
    elif words[0] == "$scope":
        scopes.append(words[2])
    elif words[0] == "$upscope":
        scopes.pop()
    elif words[0] == "$var" and scopes == scope_path:
        width, identifier, name = int(words[2]), words[3], words[4]
        if len(words) > 6:
            bounds = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
            if not bounds:
                fail(f"unread variable line: {line.strip()}")
            high = int(bounds.group(1))
            low = int(bounds.group(2)) if bounds.group(2) is not None else high
            step = -1 if high >= low else 1
            keys = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if len(keys) != width:
                fail(f"width and range disagree: {line.strip()}")
        else:
            keys = [name]
        bits_of_id[identifier] = keys
        if name in port_names:
            ports.update(keys)
    line = source.readline()
if not line:
    fail(f"no end of definitions in {args.vcd}")
if not bits_of_id:
    fail(f"no variables under {args.scope} in {args.vcd}")

scale = re.fullmatch(r"(\d+)\s*(fs|ps|ns)", timescale or "")
if not scale:
    fail(f"unread timescale '{timescale}'")
unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
start = round(args.from_ns / unit_ns)
end = round(args.to_ns / unit_ns)

# One output bit for every net bit that a cell pin or a port names
index_of_key = {}
aliases = []
for keys in bits_of_id.values():
    for key in keys:
        names = pins_of_net.get(key, []) + ([key] if key in ports else [])
        if names and key not in index_of_key:
            index_of_key[key] = len(aliases)
            aliases.append((key, names))
missing = [net for net in pins_of_net if net not in index_of_key]
if missing:
    fail(f"{len(missing)} nets of the netlist are not in the dump, such as {', '.join(missing[:3])}")


def code(index):
    digits = ""
    index += 1
    while index:
        index, digit = divmod(index - 1, 94)
        digits += chr(33 + digit)
    return digits


codes = [code(index) for index in range(len(aliases))]
targets_of_id = {identifier: [index_of_key.get(key) for key in keys] for identifier, keys in bits_of_id.items()}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
if args.out.endswith(".gz"):
    output = gzip.open(args.out, "wt", compresslevel=1)
else:
    output = open(args.out, "w")
output.write(f"$timescale {timescale} $end\n")
for name in scope_path:
    output.write(f"$scope module {name} $end\n")
for (key, names), identifier in zip(aliases, codes):
    for name in names:
        output.write(f"$var wire 1 {identifier} {name} $end\n")
for name in scope_path:
    output.write("$upscope $end\n")
output.write("$enddefinitions $end\n")

state = ["x"] * len(aliases)
pending = {}
opened = False
changes = 0
stamps = 0
time = 0
scalar_of_id = {identifier: targets[0] for identifier, targets in targets_of_id.items()
                if len(targets) == 1 and targets[0] is not None}
vector_of_id = {identifier: targets for identifier, targets in targets_of_id.items() if len(targets) > 1}


def flush():
    global changes
    lines = []
    for index, value in pending.items():
        if state[index] != value:
            state[index] = value
            lines.append(f"{value}{codes[index]}\n")
    if lines:
        output.write(f"#{time - start}\n")
        output.write("".join(lines))
        changes += len(lines)
    pending.clear()


# Before the window the values only set the state; inside it they wait for
# the end of their time step, so that a net changes at most once a step.
target = state
for line in source:
    head = line[0]
    if head in "01xz":
        index = scalar_of_id.get(line[1:-1])
        if index is not None:
            target[index] = head
    elif head == "b":
        value, identifier = line[1:].split()
        targets = vector_of_id.get(identifier)
        if targets:
            value = value.rjust(len(targets), value[0] if value[0] in "xz" else "0")
            for index, bit in zip(targets, value):
                if index is not None:
                    target[index] = bit
    elif head == "#":
        stamp = int(line[1:])
        if opened:
            flush()
        if stamp >= end:
            break
        if not opened and stamp >= start:
            opened = True
            target = pending
            output.write("#0\n$dumpvars\n")
            output.write("".join(f"{value}{identifier}\n" for value, identifier in zip(state, codes)))
            output.write("$end\n")
        time = stamp
        stamps += opened
    elif head in "$rR\n":
        continue
    elif head in "XZB":
        fail(f"upper-case value line: {line.strip()}")
    else:
        fail(f"unread value line: {line.strip()}")
else:
    if opened:
        flush()
source.close()

if not opened:
    fail(f"the dump ends before {args.from_ns:g} ns")
output.write(f"#{end - start}\n")
output.close()

unknown = sum(value not in "01" for value in state)
pins = sum(len(names) for _, names in aliases)
print(f"top_activity: {cells} cells ({skipped} skipped), {len(aliases)} net bits, {pins} pins and ports, "
      f"window {args.from_ns:g} to {args.to_ns:g} ns, {stamps} time steps, {changes} changes, "
      f"{unknown} net bits unknown at its end")
# Registers without a reset that the workload never loads stay unknown from
# the netlist's start. Far more points at a run that did not work.
if unknown > 0.1 * len(aliases):
    fail(f"{unknown} of {len(aliases)} net bits are unknown at the end of the window")
