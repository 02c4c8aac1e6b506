#!/usr/bin/env python3
# ============================================================================
# dropin_lef.py : a top abstract held to its predecessor's pins
# ============================================================================

import hashlib
import re
import sys
import tomllib
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

SHOWN = 20
USAGE = ("usage: dropin_lef.py REFERENCE CANDIDATE_LEF [--sources REFERENCE_TOML CANDIDATE_TOML]\n"
         "       dropin_lef.py --write-table LEF TABLE [--note TEXT]")
GENERATOR = "checks/dropin_lef.py"
TABLE_TITLE = "# Abstract table of "
SUPPLY_USES = ("POWER", "GROUND")
COMPARED_MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
MACRO_STATEMENTS = COMPARED_MACRO_STATEMENTS + ("SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY", "POWER")
LIBRARY_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING")
LIBRARY_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class Unreadable(Exception):
    pass


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{word}' is not a number") from None
    if not value.is_finite():
        raise Unreadable(f"{where}: '{word}' is not a number")
    return value


def text(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    return str(value)


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        self.path = path
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"{path}: {error}") from None
        self.words = [(word, number) for number, line in enumerate(lines, 1)
                      for word in TOKEN.findall(line.split("#")[0])]
        self.index = 0

    def where(self):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        return f"{self.path}:{line}"

    def done(self):
        return self.index >= len(self.words)

    def next(self):
        if self.done():
            raise Unreadable(f"{self.path}: ends inside a statement")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self):
        """Words up to the next semicolon, which is consumed."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and not self.done() and self.words[self.index][0] == name):
            pass
        self.index += 1


def check_points(kind, points, where, pin):
    if (kind == "RECT" and len(points) != 4) or len(points) % 2 or len(points) < 4 + 2 * (kind == "POLYGON"):
        raise Unreadable(f"{where}: pin {pin} has a {kind} of {len(points)} numbers")


# Shapes and ports are sorted, because the order that the writer emits them in
# does not change the abstract.
def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        where = tokens.where()
        word = tokens.next()
        if word == "END":
            return tuple(sorted(shapes))
        words = tokens.statement()
        if word == "LAYER":
            if not words:
                raise Unreadable(f"{where}: pin {pin} has a LAYER without a name")
            layer = " ".join(words)
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{where}: pin {pin} has a {word} before any LAYER")
            mask = ""
            if words[:1] == ["MASK"] and len(words) > 1:
                mask, words = f"MASK {words[1]}", words[2:]
            points = tuple(number(value, where) for value in words)
            check_points(word, points, where, pin)
            shapes.append((layer, word, mask, points))
        elif word == "CLASS":
            shapes.append(("CLASS", " ".join(words), "", ()))
        else:
            raise Unreadable(f"{where}: unknown statement '{word}' in a PORT of pin {pin}")


# A pin statement that is not compared fails the run, so that antenna or other
# data added to a new abstract is seen instead of skipped.
def read_pin(tokens, name):
    pin = {"DIRECTION": "", "USE": "SIGNAL", "SHAPE": "", "ports": []}
    while True:
        where = tokens.where()
        word = tokens.next()
        if word == "END":
            closing = tokens.next()
            if closing != name:
                raise Unreadable(f"{where}: pin {name} closed by 'END {closing}'")
            pin["ports"] = tuple(sorted(pin["ports"]))
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(tokens, name))
        elif word in ("DIRECTION", "USE", "SHAPE"):
            words = tokens.statement()
            if not words:
                raise Unreadable(f"{where}: pin {name} has an empty {word}")
            pin[word] = " ".join(words).upper()
        else:
            raise Unreadable(f"{where}: unknown statement '{word}' in pin {name}")


def read_macro(tokens, name):
    macro = {"name": name, "ORIGIN": "0 0", "pins": {}}
    while True:
        where = tokens.where()
        word = tokens.next()
        if word == "END":
            closing = tokens.next()
            if closing != name:
                raise Unreadable(f"{where}: macro {name} closed by 'END {closing}'")
            return macro
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise Unreadable(f"{where}: pin {pin} is defined twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word in ("OBS", "DENSITY"):
            while tokens.next() != "END":
                pass
        elif word in MACRO_STATEMENTS:
            words = tokens.statement()
            if word in ("ORIGIN", "SIZE", "FOREIGN"):
                words = [text(number(value, where)) if re.fullmatch(r"[-+0-9.eE]+", value) else value
                         for value in words]
            macro[word] = " ".join(words)
        else:
            raise Unreadable(f"{where}: unknown statement '{word}' in macro {name}")


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        where = tokens.where()
        word = tokens.next()
        if word == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        elif word in LIBRARY_BLOCKS:
            tokens.skip_block(word)
        elif word in LIBRARY_STATEMENTS:
            tokens.statement()
        elif word == "END" and not tokens.done() and tokens.next() == "LIBRARY":
            break
        else:
            raise Unreadable(f"{where}: unknown statement '{word}'")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    check_size(macros[0], path)
    return macros[0]


def check_size(macro, path):
    size = macro.get("SIZE", "").split()
    if len(size) != 3 or size[1] != "BY":
        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE")


# ----------------------------------------------------------------------------
# Reference table
# ----------------------------------------------------------------------------
# The table holds exactly what the comparison reads from a LEF, one
# tab-separated row per port shape. A port CLASS row keeps its value in the
# numbers column. An empty layer, kind and numbers row stands for a port
# without shapes, and an empty port column for a pin without ports.
PIN_COLUMNS = ("PIN", "name", "direction", "use", "shape", "port", "layer", "kind", "mask", "numbers")


def table_row(*fields):
    for field in fields:
        if "\t" in field or "\n" in field or field != field.strip():
            raise Unreadable(f"'{field}' cannot be written to a table row")
    return "\t".join(fields)


def write_table(macro, source, table, note):
    digest = hashlib.sha256(Path(source).read_bytes()).hexdigest()
    lines = [f"{TABLE_TITLE}{macro['name']}, written by {GENERATOR} --write-table",
             f"# Source {source}, sha256 {digest}" + (f" ({note})" if note else ""),
             "# Rows: a macro statement and its value, or " + " ".join(PIN_COLUMNS) + " (um)",
             table_row("MACRO", macro["name"])]
    lines += [table_row(key, macro[key]) for key in COMPARED_MACRO_STATEMENTS if key in macro]

    for name, pin in macro["pins"].items():
        attributes = (name, pin["DIRECTION"], pin["USE"], pin["SHAPE"])
        if not pin["ports"]:
            lines.append(table_row("PIN", *attributes, "", "", "", "", ""))
        for index, port in enumerate(pin["ports"], 1):
            if not port:
                lines.append(table_row("PIN", *attributes, str(index), "", "", "", ""))
            for layer, kind, mask, points in port:
                if layer == "CLASS":
                    lines.append(table_row("PIN", *attributes, str(index), "", "CLASS", "", kind))
                else:
                    lines.append(table_row("PIN", *attributes, str(index), layer, kind, mask,
                                           " ".join(map(str, points))))
    try:
        Path(table).write_text("\n".join(lines) + "\n")
    except OSError as error:
        raise Unreadable(f"{table}: {error}") from None
    return len(lines) - 4


def table_shape(fields, where):
    name, _, _, _, _, layer, kind, mask, numbers = fields
    if kind == "":
        if layer or mask or numbers:
            raise Unreadable(f"{where}: pin {name} has a row without a kind")
        return None
    if kind == "CLASS":
        if layer or mask:
            raise Unreadable(f"{where}: pin {name} has a port CLASS row with a layer or mask")
        return ("CLASS", numbers, "", ())
    if kind not in ("RECT", "POLYGON") or not layer:
        raise Unreadable(f"{where}: pin {name} has a '{kind}' row on layer '{layer}'")
    if mask and not re.fullmatch(r"MASK \S+", mask):
        raise Unreadable(f"{where}: pin {name} has the mask '{mask}'")
    points = tuple(number(value, where) for value in numbers.split(" ")) if numbers else ()
    check_points(kind, points, where, name)
    return (layer, kind, mask, points)


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}") from None

    macro = None
    ports = {}
    empty = {}
    last = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        key = fields[0]
        if key == "MACRO":
            if macro is not None or len(fields) != 2 or not fields[1]:
                raise Unreadable(f"{where}: a second or empty MACRO row")
            macro = {"name": fields[1], "ORIGIN": "0 0", "pins": {}}
            stated = set()
            continue
        if macro is None:
            raise Unreadable(f"{where}: a row before the MACRO row")

        if key in COMPARED_MACRO_STATEMENTS:
            if len(fields) != 2 or key in stated:
                raise Unreadable(f"{where}: a second or malformed {key} row")
            stated.add(key)
            macro[key] = fields[1]
            continue
        if key != "PIN":
            raise Unreadable(f"{where}: unknown row '{key}'")

        # Pin rows
        if len(fields) != len(PIN_COLUMNS):
            raise Unreadable(f"{where}: {len(fields)} columns in a PIN row, expected {len(PIN_COLUMNS)}")
        name, direction, use, shape, port = fields[1:6]
        if not name:
            raise Unreadable(f"{where}: a PIN row without a name")
        attributes = {"DIRECTION": direction, "USE": use, "SHAPE": shape}
        if name != last:
            if name in macro["pins"]:
                raise Unreadable(f"{where}: pin {name} is defined twice")
            macro["pins"][name] = attributes
            ports[name], empty[name] = {}, set()
            last = name
        elif {key: macro["pins"][name][key] for key in attributes} != attributes:
            raise Unreadable(f"{where}: pin {name} changes its direction, use or shape")

        if port == "" or None in ports[name]:
            if ports[name] or any(fields[6:]):
                raise Unreadable(f"{where}: pin {name} has a row without a port beside others")
            ports[name][None] = []
            continue
        if not re.fullmatch(r"[1-9][0-9]*", port):
            raise Unreadable(f"{where}: pin {name} has the port number '{port}'")
        index = int(port)
        found = table_shape(fields[1:], where)
        if index in empty[name] or (found is None and index in ports[name]):
            raise Unreadable(f"{where}: pin {name} port {port} is given as empty and with shapes")
        shapes = ports[name].setdefault(index, [])
        if found is None:
            empty[name].add(index)
        else:
            shapes.append(found)

    if macro is None:
        raise Unreadable(f"{path}: no MACRO row")
    for name, pin in macro["pins"].items():
        pin["ports"] = tuple(sorted(tuple(sorted(shapes)) for index, shapes in ports[name].items()
                                    if index is not None))
    check_size(macro, path)
    return macro


def read_reference(path):
    try:
        with open(path) as stream:
            first = stream.readline()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}") from None
    return read_table(path) if first.startswith(TABLE_TITLE) else read_lef(path)


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
def read_sources(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream, parse_float=Decimal)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}") from None
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for net in ("VDD", "VSS"):
        listed = sources.get(net)
        if not isinstance(listed, list) or not listed:
            raise Unreadable(f"{path}: no sources.{net} in [power]")
        for point in listed:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, Decimal)) and not isinstance(value, bool)
                               for value in point[1:])):
                raise Unreadable(f"{path}: sources.{net} holds {point!r}, not [layer, x, y]")
        points[net] = Counter((point[0], Decimal(point[1]), Decimal(point[2])) for point in listed)
    return points


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def shape_text(shape):
    layer, kind, mask, points = shape
    return " ".join(word for word in (kind, layer, mask, *map(text, points)) if word)


def layers(pin):
    return sorted({shape[0] for port in pin["ports"] for shape in port if shape[0] != "CLASS"})


def pin_differences(name, reference, candidate):
    found = []
    label = f"{name} (supply)" if reference["USE"] in SUPPLY_USES else name
    for key in ("DIRECTION", "USE", "SHAPE"):
        if reference[key] != candidate[key]:
            found.append(f"{label}: {key} {reference[key] or 'none'} in the reference, "
                         f"{candidate[key] or 'none'} in the candidate")
    if layers(reference) != layers(candidate):
        found.append(f"{label}: layers {' '.join(layers(reference))} in the reference, "
                     f"{' '.join(layers(candidate)) or 'none'} in the candidate")
        return found
    if reference["ports"] == candidate["ports"]:
        return found
    before = Counter(shape for port in reference["ports"] for shape in port)
    after = Counter(shape for port in candidate["ports"] for shape in port)
    for shape in sorted((before - after).elements()):
        found.append(f"{label}: {shape_text(shape)} missing from the candidate")
    for shape in sorted((after - before).elements()):
        found.append(f"{label}: {shape_text(shape)} new in the candidate")
    if before == after:
        found.append(f"{label}: {len(reference['ports'])} ports in the reference, "
                     f"{len(candidate['ports'])} in the candidate, with the same shapes")
    return found


def compare(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(("macro", f"macro: {reference['name']} in the reference, {candidate['name']} in the candidate"))
    for key in COMPARED_MACRO_STATEMENTS:
        before, after = reference.get(key, "none"), candidate.get(key, "none")
        if before != after:
            differences.append(("macro", f"macro: {key} {before} in the reference, {after} in the candidate"))

    before, after = reference["pins"], candidate["pins"]
    for name in sorted(before.keys() | after.keys()):
        if name not in after:
            differences.append((name, f"{name}: missing from the candidate"))
        elif name not in before:
            differences.append((name, f"{name}: new in the candidate"))
        else:
            differences += [(name, line) for line in pin_differences(name, before[name], after[name])]
    return differences


def compare_sources(reference, candidate):
    differences = []
    for net in ("VDD", "VSS"):
        name = f"sources.{net}"
        for point in sorted((reference[net] - candidate[net]).elements()):
            differences.append((name, f"{name}: feed point {' '.join(map(text, point))} missing from the candidate"))
        for point in sorted((candidate[net] - reference[net]).elements()):
            differences.append((name, f"{name}: feed point {' '.join(map(text, point))} new in the candidate"))
    return differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# The table is read back and compared with its LEF, and removed if the two
# differ, so that no table is left that the check would read differently.
def write_main(arguments):
    note = ""
    if "--note" in arguments:
        at = arguments.index("--note")
        note = " ".join(arguments[at + 1:at + 2])
        arguments = arguments[:at] + arguments[at + 2:]
        if not note:
            arguments = []
    if len(arguments) != 2:
        print(USAGE)
        print("dropin_lef: FAIL, --write-table needs a LEF and a table file, and a text after --note")
        return 1

    source, table = arguments
    try:
        macro = read_lef(source)
        rows = write_table(macro, source, table, note)
    except Unreadable as error:
        print(f"dropin_lef: FAIL, table not written: {error}")
        return 1

    try:
        differences = compare(macro, read_table(table))
    except Unreadable as error:
        differences = [("table", str(error))]
    if differences:
        Path(table).unlink(missing_ok=True)
        for _, line in differences[:SHOWN]:
            print(line)
        print(f"dropin_lef: FAIL, {table} read back with {len(differences)} differences from {source}, removed")
        return 1
    shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
    print(f"dropin_lef: wrote {table}, {rows} rows, {len(macro['pins'])} pins, {shapes} port shapes")
    return 0


def main(arguments):
    if arguments[:1] == ["--write-table"]:
        return write_main(arguments[1:])

    sources = None
    if "--sources" in arguments:
        at = arguments.index("--sources")
        sources = arguments[at + 1:at + 3]
        arguments = arguments[:at] + arguments[at + 3:]
    if len(arguments) != 2 or (sources is not None and len(sources) != 2):
        print(USAGE)
        print("dropin_lef: FAIL, a reference LEF or table and a candidate LEF are needed, "
              "and two TOML files after --sources")
        return 1

    try:
        reference, candidate = read_reference(arguments[0]), read_lef(arguments[1])
        differences = compare(reference, candidate)
        if sources:
            reference_points, candidate_points = read_sources(sources[0]), read_sources(sources[1])
            differences += compare_sources(reference_points, candidate_points)
    except Unreadable as error:
        print(f"dropin_lef: FAIL, unreadable input: {error}")
        return 1

    if differences:
        for _, line in differences[:SHOWN]:
            print(line)
        if len(differences) > SHOWN:
            print(f"... and {len(differences) - SHOWN} more differences")
        names = list(dict.fromkeys(name for name, _ in differences))
        listed = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
        plural = "" if len(differences) == 1 else "s"
        print(f"dropin_lef: FAIL, {len(differences)} difference{plural} at {listed}")
        return 1

    width, _, height = candidate["SIZE"].split()
    summary = f"dropin_lef: PASS, {len(candidate['pins'])} pins, outline {width} x {height} um"
    if sources:
        count = sum(sum(points.values()) for points in candidate_points.values())
        summary += f", {count} feed points"
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
