#!/usr/bin/env python3
# ============================================================================
# views_check.py : hand-off views against each other and sign-off
# ============================================================================
"""Holds each level's hand-off views to their manifest, the LEF's pins to the
netlists' ports and each corner's Liberty pins, and the slice's views to those
that the top's flow and sign-off read. Prints one line a finding and a PASS
or FAIL line, and exits 1 on any finding.
"""

import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

BUILD = os.environ.get("BUILD", "build")
FLOW_BUILD = os.environ.get("FLOW_BUILD", f"{BUILD}/flow")
VIEWS_DIR = Path(os.environ.get("VIEWS_DIR", f"{BUILD}/views"))
SLICE_RESULTS = Path(os.environ.get("VIEWS_SLICE_RESULTS", f"{FLOW_BUILD}/igu_slice"))
SIGNOFF_REPORT = Path(os.environ.get("VIEWS_SIGNOFF_REPORT", f"{BUILD}/signoff/igu_top/report.json"))
TOP_CONFIG = Path(os.environ.get("VIEWS_TOP_CONFIG", "signoff/igu_top.toml"))
# The functional period in ps, 909 or a speed grade's, as the constraints take it
CORE_PERIOD = os.environ.get("CORE_PERIOD", "909")

LEVELS = ("igu_slice", "igu_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture", "mbist")
FUNCTION_MODES = ("func", "mbist")
CORE_CLOCK = re.compile(r"^create_clock -name core_clk -period ([\d.]+)", re.M)


class Unreadable(Exception):
    pass


def view_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(name, bounds):
    if bounds is None:
        return [name]
    high, low = int(bounds[0]), int(bounds[1])
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_pins(path, level):
    """{pin: direction} of the signal pins and the set of supply pins."""
    signals, supplies = {}, set()
    macro = pin = None
    direction = use = None
    in_port = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if macro is None:
            if words[0] == "MACRO":
                if words[1] != level:
                    raise Unreadable(f"{path}:{number}: macro {words[1]}, not {level}")
                macro = words[1]
            continue
        if pin is None:
            if words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif words == ["END", macro]:
                break
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
            continue
        if words[0] == "PORT":
            in_port = True
        elif words[0] == "DIRECTION":
            direction = words[1].lower()
        elif words[0] == "USE":
            use = words[1].rstrip(";").upper()
        elif words[0] == "END":
            if words[1:] != [pin]:
                raise Unreadable(f"{path}:{number}: pin {pin} closed by '{line.strip()}'")
            if use in ("POWER", "GROUND"):
                supplies.add(pin)
            elif direction is None:
                raise Unreadable(f"{path}:{number}: pin {pin} has no direction")
            else:
                signals[pin] = direction
            pin = None
    else:
        raise Unreadable(f"{path}: no complete macro {level}")
    if not signals:
        raise Unreadable(f"{path}: no signal pins")
    return signals, supplies


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)


def netlist_ports(path, level):
    """{port bit: direction} of the module's header."""
    statements = []
    text = ""
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0]
            text += line
            while ";" in text:
                statement, text = text.split(";", 1)
                statement = " ".join(statement.split())
                if statement:
                    statements.append(statement)
                    if not re.match(r"(module|input|output|inout)\b", statement):
                        break
            else:
                continue
            break
    if not statements or not statements[0].startswith(f"module {level} "):
        raise Unreadable(f"{path}: the first module is not {level}")
    header = re.match(r"module \S+ \((.*)\)$", statements[0])
    if header is None:
        raise Unreadable(f"{path}: module header of {level} not read")
    listed = {name.strip() for name in header.group(1).split(",")}
    ports = {}
    declared = set()
    for statement in statements[1:]:
        found = DECLARATION.match(statement)
        if not found:
            continue
        kind, high, low, names = found.groups()
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            bounds = None if high is None else (high, low)
            for bit in expand(name.lstrip("\\"), bounds):
                ports[bit] = kind
    if listed != declared:
        raise Unreadable(f"{path}: header and declarations differ in {sorted(listed ^ declared)[:5]}")
    return ports


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def tokens(text, path):
    position = 0
    for found in TOKEN.finditer(text):
        if found.start() != position:
            raise Unreadable(f"{path}: unread text at character {position}")
        position = found.end()
        word = found.group()
        if word.isspace() or word.startswith("/*") or re.fullmatch(r"\\[ \t]*\r?\n", word):
            continue
        yield word
    if position != len(text):
        raise Unreadable(f"{path}: unread text at character {position}")


def liberty_groups(path):
    """The file as nested groups: (kind, [arguments], {attribute: value}, [groups])."""
    words = list(tokens(path.read_text(), path))
    root = ("file", [], {}, [])
    stack = [root]
    index = 0

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            index += 1
            continue
        if word in "(){}:;,":
            raise Unreadable(f"{path}: unexpected '{word}' at token {index}")
        following = words[index + 1] if index + 1 < len(words) else ""
        if following == ":":
            value = []
            index += 2
            while index < len(words) and words[index] not in (";", "}"):
                value.append(unquote(words[index]))
                index += 1
            if words[index:index + 1] == [";"]:
                index += 1
            stack[-1][2][word] = " ".join(value)
        elif following == "(":
            arguments = []
            index += 2
            while index < len(words) and words[index] != ")":
                if words[index] != ",":
                    arguments.append(unquote(words[index]))
                index += 1
            index += 1
            if words[index:index + 1] == ["{"]:
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].setdefault(word, arguments)
                if words[index:index + 1] == [";"]:
                    index += 1
        else:
            raise Unreadable(f"{path}: statement '{word} {following}' not understood")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_pins(path, level):
    """Library name, {pin bit: direction}, supply pins and the summed first
    clock-to-output value of the outputs."""
    root = liberty_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [level]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {level}")
    bus_types = {}
    for group in library[3] + cells[0][3]:
        if group[0] == "type":
            bus_types[group[1][0]] = (group[2].get("bit_from"), group[2].get("bit_to"))

    pins, supplies = {}, set()
    clock_to_output = 0.0

    def read_pin(group, direction):
        nonlocal clock_to_output
        direction = group[2].get("direction", direction)
        if direction is None:
            raise Unreadable(f"{path}: pin {group[1]} has no direction")
        for name in group[1]:
            found = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
            for bit in expand(found.group(1), found.groups()[1:]) if found else [name]:
                pins[bit] = direction
        for timing in group[3]:
            if timing[0] == "timing" and timing[2].get("timing_type") == "rising_edge":
                for table in timing[3]:
                    if table[0] == "cell_rise" and "values" in table[2]:
                        clock_to_output += float(table[2]["values"][0].split(",")[0])

    for group in cells[0][3]:
        if group[0] == "pg_pin":
            supplies.update(group[1])
        elif group[0] == "pin":
            read_pin(group, None)
        elif group[0] == "bus":
            members = [member for member in group[3] if member[0] == "pin"]
            for member in members:
                read_pin(member, group[2].get("direction"))
            if not members:
                bounds = bus_types.get(group[2].get("bus_type"))
                if bounds is None or None in bounds:
                    raise Unreadable(f"{path}: bus {group[1]} has neither pins nor a type")
                for bit in expand(group[1][0], bounds):
                    pins[bit] = group[2]["direction"]
    if not pins:
        raise Unreadable(f"{path}: no pins in cell {level}")
    return library[1][0], pins, supplies, clock_to_output


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def pins_text(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def compare(findings, level, reference_name, reference, other_name, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if missing:
        findings.append(f"{level}: {other_name} lacks {pins_text(len(missing))} of the {reference_name}: {' '.join(missing[:8])}")
    if extra:
        findings.append(f"{level}: {other_name} has {pins_text(len(extra))} that the {reference_name} lacks: {' '.join(extra[:8])}")
    if turned:
        findings.append(f"{level}: {other_name} gives {pins_text(len(turned))} another direction than the {reference_name}: "
                        f"{' '.join(turned[:8])}")


def check_manifest(findings, level, folder):
    manifest = folder / "manifest.tsv"
    if not manifest.is_file():
        findings.append(f"{level}: no manifest {manifest}")
        return
    rows = [line.split("\t") for line in manifest.read_text().splitlines()]
    if not rows or rows[0] != ["file", "bytes", "sha256", "commit"]:
        findings.append(f"{level}: manifest {manifest} has no header line")
        return
    listed = {}
    for row in rows[1:]:
        if len(row) != 4 or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", row[3]):
            findings.append(f"{level}: manifest line not read: {' '.join(row)}")
            continue
        listed[row[0]] = row
    if sorted(listed) != sorted(view_files(level)):
        findings.append(f"{level}: manifest lists {sorted(set(listed) ^ set(view_files(level)))} against the views")
    strays = sorted(path.name for path in folder.iterdir() if path.name not in listed and path != manifest)
    if strays:
        findings.append(f"{level}: files that the manifest does not list: {' '.join(strays)}")
    for name, (_, size, digest, _) in listed.items():
        path = folder / name
        if not path.is_file():
            continue
        if int(size) != path.stat().st_size or digest != sha256(path):
            findings.append(f"{level}: {name} is not the file that its manifest lists")


def check_ports(findings, level, folder):
    lef_signals, lef_supplies = lef_pins(folder / f"{level}.lef", level)
    netlist = netlist_ports(folder / f"{level}.v", level)
    supplied = netlist_ports(folder / f"{level}_pg.v", level)

    compare(findings, level, "LEF", lef_signals, "netlist", netlist)
    compare(findings, level, "netlist", netlist, "supplied netlist",
            {name: kind for name, kind in supplied.items() if name not in lef_supplies})
    supply_ports = set(supplied) - set(netlist)
    if supply_ports != lef_supplies:
        findings.append(f"{level}: supplied netlist's supply ports {sorted(supply_ports)} against the LEF's "
                        f"{sorted(lef_supplies)}")

    delays = {}
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.lib"
        library, pins, supplies, clock_to_output = liberty_pins(path, level)
        if library != f"{level}_{corner}":
            findings.append(f"{level}: {path.name} holds library {library}")
        compare(findings, level, "LEF", lef_signals, f"{corner} Liberty", pins)
        if supplies != lef_supplies:
            findings.append(f"{level}: {corner} Liberty's supply pins {sorted(supplies)} against the LEF's "
                            f"{sorted(lef_supplies)}")
        delays[corner] = clock_to_output

    # A view written with another corner loaded takes the slow clock-to-output.
    if not delays["fast"] < delays["typical"] < delays["slow"]:
        findings.append(f"{level}: clock-to-output sums are not fast < typical < slow: "
                        + ", ".join(f"{corner} {value:.0f} ps" for corner, value in delays.items()))
    return len(lef_signals)


def check_headers(findings, level, folder):
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.spef"
        with open(path) as stream:
            head = stream.read(4096)
        if f'*DESIGN "{level}"' not in head:
            findings.append(f"{level}: {path.name} is not a SPEF of {level}")
    for mode in MODES:
        text = (folder / f"{level}_{mode}.sdc").read_text()
        if f"current_design {level}" not in text or "create_clock" not in text:
            findings.append(f"{level}: {level}_{mode}.sdc names no clock of {level}")
        elif mode in FUNCTION_MODES:
            periods = CORE_CLOCK.findall(text)
            if len(periods) != 1 or float(periods[0]) != float(CORE_PERIOD):
                findings.append(f"{level}: {level}_{mode}.sdc gives core_clk {' '.join(periods) or 'no period'}, "
                                f"not the {CORE_PERIOD} ps of CORE_PERIOD")


def check_slice_sources(findings):
    """The slice's abstract, timing views and layout against the top's inputs."""
    folder = VIEWS_DIR / "igu_slice"
    views = {"lef": folder / "igu_slice.lef", "gds": folder / "igu_slice.gds"}
    views.update({f"lib.{corner}": folder / f"igu_slice_{corner}.lib" for corner in CORNERS})
    digests = {key: sha256(path) for key, path in views.items()}

    flow = {"lef": SLICE_RESULTS / "igu_slice.lef", "gds": SLICE_RESULTS / "final.gds"}
    flow.update({f"lib.{corner}": SLICE_RESULTS / f"igu_slice_{corner}.lib" for corner in CORNERS})
    for key, path in flow.items():
        if not path.is_file():
            findings.append(f"igu_slice: the top's flow input {path} is missing")
        elif sha256(path) != digests[key]:
            findings.append(f"igu_slice: {views[key].name} differs from {path}, which the top's flow reads")

    config = read_config(TOP_CONFIG)
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == "igu_slice"]
    if len(macros) != 1:
        raise Unreadable(f"{TOP_CONFIG}: no single [[macro]] igu_slice")
    named = {"lef": macros[0].get("lef"), "gds": macros[0].get("gds")}
    named.update({f"lib.{corner}": macros[0].get("lib", {}).get(corner) for corner in CORNERS})
    named["top gds"] = config.get("files", {}).get("gds")
    digests["top gds"] = sha256(VIEWS_DIR / "igu_top" / "igu_top.gds")

    if not SIGNOFF_REPORT.is_file():
        findings.append(f"igu_top: no sign-off report {SIGNOFF_REPORT}, so the views are not held to what it read")
        return
    read = json.loads(SIGNOFF_REPORT.read_text()).get("inputs", {})
    for key, path in named.items():
        if path is None:
            raise Unreadable(f"{TOP_CONFIG}: no {key} named")
        if path not in read:
            findings.append(f"igu_top: the sign-off report lists no checksum of {path}")
        elif read[path] != digests[key]:
            view = "igu_top.gds" if key == "top gds" else views[key].name
            findings.append(f"igu_top: {view} differs from {path} as sign-off read it")


def read_config(path):
    """A sign-off file with the tables and lists of the files it includes."""
    config = tomllib.loads(path.read_text())
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        for key, value in read_config(Path(name)).items():
            if isinstance(value, list):
                config[key] = config.get(key, []) + value
            elif key not in config:
                config[key] = value
    return config


def main():
    findings = []
    pins = {}
    try:
        for level in LEVELS:
            folder = VIEWS_DIR / level
            missing = [name for name in view_files(level) if not (folder / name).is_file()
                       or (folder / name).stat().st_size == 0]
            if missing:
                findings.append(f"{level}: missing or empty views: {' '.join(missing)}")
                continue
            check_manifest(findings, level, folder)
            pins[level] = check_ports(findings, level, folder)
            check_headers(findings, level, folder)
        if len(pins) == len(LEVELS):
            check_slice_sources(findings)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        findings.append(f"unreadable input: {error}")

    for finding in findings:
        print(f"views_check: {finding}")
    if findings:
        print(f"views_check: FAIL, {len(findings)} finding{'' if len(findings) == 1 else 's'} in {VIEWS_DIR}")
        return 1
    print(f"views_check: PASS, {pins['igu_slice']} slice and {pins['igu_top']} top pins alike in LEF, netlists "
          f"and Liberty at {len(CORNERS)} corners; the slice's views are those that the top's flow and sign-off read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
