#!/usr/bin/env python3
# ============================================================================
# classify.py : failing endpoints by class, with worst-path breakdowns
# ============================================================================
"""Reads the sessions of flow/measure/measure.sh and sorts every endpoint's
worst path into one class.

    classify.py REPORT_DIR [--periods "909 833"] [--levels ...] [--modes ...]
                [--slice-def DEF] [--top-def DEF]
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Path files
# ----------------------------------------------------------------------------
class Timing:
    __slots__ = ("check", "slack", "start", "end", "launch_clock", "capture_clock", "launch",
                 "capture", "margin", "arrival", "required", "role", "points")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def read_paths(path_file):
    """Every path of one file. A line of any other shape is an error."""
    paths, count = [], None
    with open(path_file) as lines:
        for line_number, line in enumerate(lines, 1):
            where = f"{path_file} line {line_number}"
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                raise ReportError(f"{where}: text after the closing line")
            if fields[0] == "path" and len(fields) == 13:
                path = Timing()
                path.check, path.start, path.end = fields[1], fields[3], fields[4]
                path.slack = number(fields[2], where)
                path.launch_clock, path.capture_clock = fields[5], fields[6]
                path.launch = None if fields[7] in ("port", "none") else number(fields[7], where)
                path.capture = number(fields[8], where)
                path.margin = number(fields[9], where)
                path.arrival = number(fields[10], where)
                path.required = number(fields[11], where)
                path.role = fields[12]
                path.points = []
                paths.append(path)
            elif fields[0] == "point" and len(fields) == 5 and paths:
                paths[-1].points.append((fields[1], fields[2], fields[3], number(fields[4], where)))
            elif fields[0] == "done" and len(fields) == 2:
                count = int(number(fields[1], where))
            else:
                raise ReportError(f"{where}: cannot parse '{line.rstrip()[:120]}'")
    if count is None:
        raise ReportError(f"{path_file}: no closing line, the session stopped early")
    if count != len(paths):
        raise ReportError(f"{path_file}: closing line gives {count} paths, {len(paths)} read")
    for path in paths:
        if not path.points:
            raise ReportError(f"{path_file}: path to {path.end} has no points")
    return paths


def read_session(folder):
    """Figures and paths of one session, or the reason it cannot be read."""
    log = folder / "session.log"
    if not log.is_file():
        raise ReportError(f"{folder}: no session log")
    text = log.read_text(errors="replace")
    status = (folder / "status").read_text().strip() if (folder / "status").is_file() else "none"
    if status != "0" or "MEASURE-DONE" not in text:
        errors = [line for line in text.splitlines() if re.match(r"(Error|FLAT-ERROR|MEASURE-ERROR)", line)]
        raise ReportError(f"{folder}: sta exited {status}, {errors[0] if errors else 'reports not finished'}")
    figures = {}
    for line in (folder / "figures.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 3:
            figures[f"{words[0]} {words[1]}"] = number(words[2], folder / "figures.txt")
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise ReportError(f"{folder}/figures.txt: cannot parse '{line}'")
    return figures, {check: read_paths(folder / f"{check}.paths") for check in CHECKS}


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
SLICE_PREFIX = re.compile(r"^(u_slice_\d+)/")
TOP_PORT_GROUPS = (
    ("bank ports", re.compile(r"^bank_(req|rsp)_")),
    ("index port", re.compile(r"^idx_")),
    ("element ports", re.compile(r"^elem_")),
    ("descriptor port", re.compile(r"^csr_")),
    ("TAP port", re.compile(r"^tap_")),
    ("scan ports", re.compile(r"^scan_")),
    ("resets", re.compile(r"^(core|csr)_rst_n$")),
)
SLICE_WEST_PORT = re.compile(r"^(core_rst_n|cfg_|stat_|fetch_|beat_|alloc_|req_|rsp_|mbist_|scan_)")
SLICE_PIN = re.compile(r"^u_slice_\d+/(\w+)")

SLICE_UNITS = (
    ("issue window", re.compile(r"^u_issue_window\.")),
    ("reorder buffer", re.compile(r"^u_reorder\.")),
    ("address generator", re.compile(r"^u_addr_gen\.")),
    ("index fetcher", re.compile(r"^u_idx_fetch\.")),
    ("index queue", re.compile(r"^u_idx_queue\.")),
    ("slice control", re.compile(r"^u_slice_ctrl\.")),
    ("BIST collar", re.compile(r"^u_collar_(idx|even|odd)\.")),
    ("slice BIST bus", re.compile(r"^bist_[a-z]+(_q)?\b")),
    ("slice input registers", re.compile(r"^(cfg_\w+_q|beat_\w+_q|grant_\w+_q|rsp_\w+_q|fetch_credit_q|rst_n)\b")),
)
TOP_UNITS = (
    ("response crossbar", re.compile(r"^u_rsp_xbar\.")),
    ("request crossbar", re.compile(r"^u_req_xbar\.")),
    ("bank allocator", re.compile(r"^u_bank_alloc\.")),
    ("index arbiter", re.compile(r"^u_idx_arb\.")),
    ("descriptor registers", re.compile(r"^u_csr\.")),
    ("BIST controller", re.compile(r"^u_mbist_ctrl\.")),
    ("TAP", re.compile(r"^u_tap\.")),
    ("clock divider", re.compile(r"^u_clk_div\.")),
    ("reset synchronizers", re.compile(r"^u_(core|csr)_rst_sync\.")),
    ("scan lockup latches", re.compile(r"^scan_lockup_")),
    ("port stage", re.compile(r"^(discard|drain)_q\b")),
    ("top boundary registers", re.compile(r"^(head_slot|req_addr|req_slot|req_valid|cfg_\w+|fetch_addr|fetch_valid|"
                                          r"alloc_new_\w+|beat_credit|stat_\w+|busy|done|error|csr_\w+|start_\w+|"
                                          r"mbist_fail|slice_rst_n)_q\b")),
)
MACRO_CELL = "fakeregfile_128x64"
CLOCK_GATE_PIN = re.compile(r"/(ENA|SE)$")


def local_name(name):
    """The name inside its slice, and the slice instance or ''."""
    match = SLICE_PREFIX.match(name)
    if match:
        return name[match.end():], match.group(1)
    return name, ""


def unit_of(level, name):
    inner, slice_name = local_name(name)
    for unit, pattern in SLICE_UNITS if level == "slice" or slice_name else TOP_UNITS:
        if pattern.search(inner):
            return unit
    return None


def port_group(name):
    for group, pattern in TOP_PORT_GROUPS:
        if pattern.search(name):
            return group
    return None


def is_port(path, which):
    point = path.points[0] if which == "start" else path.points[-1]
    return point[2] == "port"


def end_cell(path):
    return path.points[-1][1]


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The rules are tried in order and the first that matches names the class.
def classify(level, mode, path):
    start, end = path.start, path.end
    start_inner, start_slice = local_name(start)
    _, end_slice = local_name(end)
    clocks = {path.launch_clock, path.capture_clock}

    # Register-clock crossings
    if "core_clk" in clocks and clocks & {"reg_clk", "csr_clk"}:
        return "register-clock crossing"

    # Clock-gate enables
    if end_cell(path).startswith("ICG") and CLOCK_GATE_PIN.search(end):
        return "clock-gate enable"

    # Ports of the level
    for which, name in (("start", start), ("end", end)):
        if not is_port(path, which):
            continue
        if level == "slice":
            if name.startswith("elem_"):
                return "element ports"
            if SLICE_WEST_PORT.search(name):
                return "slice boundary span"
        else:
            group = port_group(name)
            if group:
                return group

    # Slice boundary span
    if level == "flat" and start_slice != end_slice:
        return "slice boundary span"
    if level == "top" and (SLICE_PIN.match(start) or SLICE_PIN.match(end)):
        return "slice boundary span"

    # Macros
    start_unit, end_unit = unit_of(level, start), unit_of(level, end)
    if end_cell(path) == MACRO_CELL:
        if mode == "mbist" or start_unit in ("slice BIST bus", "BIST collar"):
            return "BIST into the macros"
        if start_unit == "reorder buffer":
            return "reorder drain"

    # Issue select and reorder drain
    if end_unit == "issue window":
        return "issue select"
    if end_unit == "reorder buffer":
        return "reorder drain"

    # Head-first arbitration on the slices' head slots
    if start_inner.startswith("head_slot_q") and end_unit == "response crossbar":
        return "response arbiter head compare"

    # Anything else, by its start and end
    if start_unit and end_unit:
        return start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
    if end_cell(path) == MACRO_CELL and start_unit:
        return f"{start_unit} to the macros"
    return "other"


def boundary_group(level, path):
    """The slice side of a boundary path: a port group such as beat_, or in
    flat timing the slice register's name."""
    for name in (path.end, path.start):
        inner, slice_name = local_name(name)
        if level == "flat" and slice_name:
            return re.split(r"[\[$/]", inner)[0]
        pin = SLICE_PIN.match(name)
        port = pin.group(1) if pin else name if level == "slice" else None
        if level != "flat" and port and SLICE_WEST_PORT.search(port):
            return port.split("_")[0] + "_"
    return ""


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(def_file, wanted):
    """Placement of the wanted instances in um, and the die's size."""
    found, units, die = {}, 1000.0, (0.0, 0.0)
    if not def_file or not Path(def_file).is_file():
        return found, die
    with open(def_file) as lines:
        inside = False
        for line in lines:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (values[2] / units, values[3] / units)
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = DEF_COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    return found, die


class Placement:
    def __init__(self, slice_def, top_def, instances):
        top_wanted = set()
        slice_wanted = set()
        for instance in instances:
            inner, slice_name = local_name(instance)
            if slice_name:
                top_wanted.add(slice_name)
                slice_wanted.add(inner)
            else:
                top_wanted.add(instance)
                slice_wanted.add(instance)
        self.top, _ = read_def(top_def, top_wanted)
        self.slice, self.slice_die = read_def(slice_def, slice_wanted)

    def where(self, level, instance):
        inner, slice_name = local_name(instance)
        if level == "slice":
            spot = self.slice.get(instance)
            return spot[:2] if spot else None
        if not slice_name:
            spot = self.top.get(instance)
            return spot[:2] if spot else None
        origin, spot = self.top.get(slice_name), self.slice.get(inner)
        if not origin or not spot:
            return None
        width, height = self.slice_die
        x, y = spot[0], spot[1]
        if origin[2] in ("S", "FN"):
            x = width - x
        if origin[2] in ("S", "FS"):
            y = height - y
        return origin[0] + x, origin[1] + y


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------
def stages(path):
    """(instance, cell, wire ps, cell ps) for each cell on the data path."""
    rows, previous = [], None
    points = path.points
    for index, (pin, cell, direction, arrival) in enumerate(points):
        if index == 0:
            previous = arrival
            continue
        if direction == "input" or direction == "port" and index == len(points) - 1:
            wire = arrival - previous
            rows.append([instance_of(pin) or pin, cell, wire, 0.0])
        elif direction == "output" and rows:
            rows[-1][3] = arrival - previous
        previous = arrival
    return rows


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def pessimism(path, period, uncertainty):
    """Clock reconvergence credit of a single-cycle core_clk path, or None."""
    if path.launch_clock != "core_clk" or path.capture_clock != "core_clk" or period is None:
        return None
    if path.check == "setup":
        return path.required - (period + path.capture - uncertainty["setup"] - path.margin)
    return path.capture + uncertainty["hold"] + path.margin - path.required


def breakdown(level, path, placement, period, uncertainty):
    rows = stages(path)
    first = path.points[0]
    launch = path.launch
    clock_to_output = first[3] - launch if launch is not None else None
    wire = sum(row[2] for row in rows)
    cells = sum(row[3] for row in rows)
    lines = []
    credit = pessimism(path, period, uncertainty)
    credit_text = f", reconvergence credit {credit:.1f} ps" if credit is not None else ""
    if launch is not None:
        skew = path.capture - launch + (credit or 0.0)
        lines.append(f"    launch latency {launch:.1f} ps, capture latency {path.capture:.1f} ps{credit_text}, "
                     f"skew {skew:+.1f} ps")
    else:
        lines.append(f"    launch at a port, arrival {first[3]:.1f} ps, capture latency {path.capture:.1f} ps")
    source = f"clock to output {clock_to_output:.1f} ps, " if clock_to_output is not None else ""
    lines.append(f"    {source}cells {cells:.1f} ps in {sum(1 for row in rows if row[3] > 0)} cells, "
                 f"wire {wire:.1f} ps, {'setup' if path.check == 'setup' else 'hold'} {path.margin:.1f} ps, "
                 f"arrival {path.arrival:.1f} ps, required {path.required:.1f} ps")
    spots = [placement.where(level, instance_of(point[0]) or "") for point in path.points]
    start_spot, end_spot = spots[0], spots[-1]
    length = 0.0
    known = [spot for spot in spots if spot]
    for here, there in zip(known, known[1:]):
        length += abs(here[0] - there[0]) + abs(here[1] - there[1])
    if start_spot and end_spot:
        span = abs(start_spot[0] - end_spot[0]) + abs(start_spot[1] - end_spot[1])
        lines.append(f"    start ({start_spot[0]:.1f}, {start_spot[1]:.1f}) um, end ({end_spot[0]:.1f}, "
                     f"{end_spot[1]:.1f}) um, {span:.0f} um apart, {length:.0f} um along the cells")
    elif known:
        lines.append(f"    {length:.0f} um along the placed cells")
    cell_vts = [vt_of(row[1]) for row in rows if vt_of(row[1])]
    if cell_vts:
        share = sum(vt == "SLVT" for vt in cell_vts) / len(cell_vts)
        lines.append(f"    SLVT {sum(vt == 'SLVT' for vt in cell_vts)} of {len(cell_vts)} cells ({share:.0%}), "
                     f"LVT {sum(vt == 'LVT' for vt in cell_vts)}, RVT {sum(vt == 'RVT' for vt in cell_vts)}")
    pin_spot = {}
    for point, spot in zip(path.points, spots):
        pin_spot.setdefault(instance_of(point[0]) or point[0], spot)
    longest = sorted(rows, key=lambda row: row[2] + row[3], reverse=True)[:5]
    order = [row[0] for row in rows]
    for instance, cell, wire_ps, cell_ps in longest:
        position = order.index(instance)
        before = order[position - 1] if position > 0 else instance_of(first[0]) or first[0]
        here, there = pin_spot.get(before), pin_spot.get(instance)
        distance = f", {abs(here[0] - there[0]) + abs(here[1] - there[1]):.0f} um from the driver" \
            if here and there else ""
        lines.append(f"      stage {instance} ({cell}): wire {wire_ps:.1f} ps{distance}, cell {cell_ps:.1f} ps")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def read_all(options, periods, levels, modes):
    """Class entries, worst paths and rows of every session that can be read."""
    classes = defaultdict(lambda: {"count": 0, "worst": None, "cells": set(), "slvt": set(), "path": None,
                                   "period": None})
    endpoint_rows, figure_rows, faults = [], [], []
    for period in periods:
        for level in levels:
            for mode in modes:
                for corner in CORNERS:
                    folder = options.report_dir / period / level / f"{mode}_{corner}"
                    try:
                        figures, paths = read_session(folder)
                    except OSError as error:
                        faults.append(f"{folder}: {error.strerror} {error.filename}")
                        continue
                    except ReportError as error:
                        if "cannot parse" in str(error):
                            raise
                        faults.append(str(error))
                        continue
                    figure_rows.append([period, level, mode, corner] + [
                        f"{figures.get(key, float('nan')):.1f}"
                        for key in ("worst setup_ps", "worst hold_ps", "tns setup_ps")] +
                        [f"{figures.get(key, 0):.0f}" for key in ("failing setup", "failing hold")])
                    for check in CHECKS:
                        best = {}
                        for path in paths[check]:
                            if path.end not in best or path.slack < best[path.end].slack:
                                best[path.end] = path
                        for path in best.values():
                            name = classify(level, mode, path)
                            group = boundary_group(level, path) if name == "slice boundary span" else ""
                            entry = classes[(period, level, mode, corner, check, name)]
                            if entry["worst"] is None or path.slack < entry["worst"]:
                                entry["worst"], entry["path"] = path.slack, path
                                entry["period"] = number(figures.get("core_period_ps", "nan"), folder)
                            if path.slack < 0:
                                entry["count"] += 1
                                for stage in stages(path):
                                    entry["cells"].add(stage[0])
                                    if vt_of(stage[1]) == "SLVT":
                                        entry["slvt"].add(stage[0])
                            endpoint_rows.append([period, level, mode, corner, check, f"{path.slack:.2f}", name, group,
                                                  path.start, path.end, path.launch_clock, path.capture_clock])
    return classes, endpoint_rows, figure_rows, faults


def write_table(file, header, rows):
    with open(file, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("--periods", default="909 833")
    parser.add_argument("--levels", default="slice top flat")
    parser.add_argument("--modes", default="func shift capture mbist")
    parser.add_argument("--setup-window", type=float, default=80.0)
    parser.add_argument("--hold-window", type=float, default=20.0)
    parser.add_argument("--setup-uncertainty", type=float, default=27.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    options = parser.parse_args()
    periods, levels, modes = options.periods.split(), options.levels.split(), options.modes.split()
    window = {"setup": options.setup_window, "hold": options.hold_window}
    uncertainty = {"setup": options.setup_uncertainty, "hold": options.hold_uncertainty}
    out = options.report_dir

    try:
        classes, endpoint_rows, figure_rows, faults = read_all(options, periods, levels, modes)
    except ReportError as error:
        print(f"classify: FAIL, {error}")
        return 2

    write_table(out / "endpoints.tsv", ["period", "level", "mode", "corner", "check", "slack_ps", "class", "group",
                                        "startpoint", "endpoint", "launch_clock", "capture_clock"], endpoint_rows)
    write_table(out / "figures.tsv", ["period", "level", "mode", "corner", "worst_setup_ps", "worst_hold_ps",
                                      "tns_setup_ps", "failing_setup", "failing_hold"], figure_rows)

    # Classes that fail at any period, with count and worst slack at each
    by_class = defaultdict(dict)
    for (period, level, mode, corner, check, name), entry in classes.items():
        by_class[(name, level, mode, corner, check)][period] = entry
    header = ["class", "level", "mode", "corner", "check"]
    for period in periods:
        header += [f"count_{period}", f"worst_{period}_ps"]
    header.append("slvt_of_failing_cells")
    rows = []
    for (name, level, mode, corner, check), by_period in by_class.items():
        if not any(entry["count"] for entry in by_period.values()):
            continue
        row = [name, level, mode, corner, check]
        for period in periods:
            entry = by_period.get(period)
            if entry is None:
                row += ["0", f">+{window[check]:.0f}"]
            else:
                row += [str(entry["count"]), f"{entry['worst']:+.1f}"]
        last = by_period.get(periods[-1])
        row.append(f"{len(last['slvt'])}/{len(last['cells'])}" if last and last["cells"] else "")
        rows.append(row)
    level_order = {"slice": 0, "top": 1, "flat": 2}
    rows.sort(key=lambda row: (row[4] != "setup", level_order.get(row[1], 3), float(row[-2].lstrip(">"))))
    write_table(out / "classes.tsv", header, rows)

    # Boundary span by slice port group
    groups = defaultdict(lambda: [0, None])
    for row in endpoint_rows:
        if row[6] == "slice boundary span" and float(row[5]) < 0:
            entry = groups[(row[0], row[1], row[2], row[3], row[4], row[7])]
            entry[0] += 1
            entry[1] = float(row[5]) if entry[1] is None else min(entry[1], float(row[5]))
    write_table(out / "boundary.tsv", ["period", "level", "mode", "corner", "check", "group", "count", "worst_ps"],
                [list(key) + [count, f"{worst:+.1f}"] for key, (count, worst) in sorted(groups.items())])

    # Worst path of each failing class at the last period, per level and check
    chosen = {}
    for (period, level, mode, corner, check, name), entry in classes.items():
        path = entry["path"]
        if period != periods[-1] or path is None or path.slack >= 0:
            continue
        slot = (level, check, name)
        if slot not in chosen or path.slack < chosen[slot][1].slack:
            chosen[slot] = ((period, mode, corner, entry["period"]), path)
    instances = {instance_of(point[0]) for _, path in chosen.values() for point in path.points}
    placement = Placement(options.slice_def, options.top_def, instances - {None})
    with open(out / "worst_paths.txt", "w") as report:
        for (level, check, name), (period, path) in sorted(chosen.items(),
                                                                            key=lambda item: item[1][1].slack):
            period, mode, corner, period_ps = period
            report.write(f"{level} {check} {name}: {path.slack:+.1f} ps at {period} ps ({mode}, {corner})\n")
            report.write(f"    {path.start} -> {path.end} ({path.launch_clock} -> {path.capture_clock})\n")
            for line in breakdown(level, path, placement, period_ps, uncertainty):
                report.write(line + "\n")
            report.write("\n")

    others = [row for row in endpoint_rows if row[6] == "other" and float(row[5]) < 0]
    (out / "others.txt").write_text("".join("\t".join(row) + "\n" for row in others))

    # Summary
    print("\t".join(header))
    for row in rows:
        print("\t".join(row))
    if others:
        print(f"classify: {len(others)} failing endpoints match no pattern, listed in {out / 'others.txt'}, "
              f"first {others[0][9]}")
    if faults:
        print(f"classify: FAIL, {len(faults)} sessions not read, first: {faults[0]}")
        return 1
    failing = sum(int(row[-3]) for row in rows)
    print(f"classify: read {len(figure_rows)} sessions, {len(endpoint_rows)} endpoints within the windows, "
          f"{failing} failing at {periods[-1]} ps in {len(rows)} class rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
