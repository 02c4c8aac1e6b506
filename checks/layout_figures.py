#!/usr/bin/env python3
# ============================================================================
# layout_figures.py : SLVT share, slice utilization and chain balance
# ============================================================================
"""Reads both levels' DEF, the kit's LEF and the chain maps, and prints one
PASS or FAIL line for a figure.

    layout_figures.py slvt_share|slice_utilization|chain_balance REPORT_DIR
"""

import csv
import os
import re
import statistics
import sys
from pathlib import Path

BUILD = os.environ.get("BUILD", "build")
FLOW_BUILD = os.environ.get("FLOW_BUILD", f"{BUILD}/flow")
STAGE = os.environ.get("LAYOUT_STAGE", "final")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEVELS = ("igu_slice", "igu_top")
SLICES = 8
SLVT_LIMIT = 0.32


class Unreadable(Exception):
    pass


def source(level, kind):
    """An input by its variable (LAYOUT_SLICE_DEF, LAYOUT_TOP_CHAINS, ...) or the flow's file."""
    short = level.split("_")[1].upper()
    default = {"DEF": f"{FLOW_BUILD}/{level}/{STAGE}.def", "CHAINS": f"{FLOW_BUILD}/{level}/scan_chains.tsv"}[kind]
    path = Path(os.environ.get(f"LAYOUT_{short}_{kind}", default))
    if not path.is_file():
        raise Unreadable(f"cannot read {path}")
    return path


def settings(level):
    """Values that the flow's settings give the level, by name."""
    path = Path(f"flow/{level.split('_')[1]}/settings.tcl")
    if not path.is_file():
        raise Unreadable(f"cannot read {path}")
    found = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", path.read_text(), re.M):
        found[name] = value.strip("{}").split()

    # A speed grade's settings override the level's, inside a block for it.
    grade = os.environ.get("FLOW_GRADE_SETTINGS")
    if grade:
        if not Path(grade).is_file():
            raise Unreadable(f"cannot read {grade}")
        block = re.search(r'^if \{\$design eq "' + level + r'"\} \{\n(.*?)^\}', Path(grade).read_text(), re.M | re.S)
        if block:
            for name, value in re.findall(r"^\s+set\s+(\w+)\s+(\{[^}]*\}|\S+)", block.group(1), re.M):
                found[name] = value.strip("{}").split()
    return found


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lef():
    """{master or site: (class, width, height)} from the kit's cell and macro LEF."""
    lef_dir = Path(FLOW_HOME) / "platforms/asap7/lef"
    files = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    files.append(lef_dir / "fakeregfile_128x64.lef")
    masters = {}
    for path in files:
        if not path.is_file():
            raise Unreadable(f"cannot read {path}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", path.read_text(), re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if kind and size:
                masters[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", path.read_text(), re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if size:
                masters[name] = ("SITE", float(size.group(1)), float(size.group(2)))
    if not masters:
        raise Unreadable(f"no cells in the LEF under {lef_dir}")
    return masters


def read_def(path, masters):
    """Instances with their masters, and the core's area in um2, the rows' bounding box."""
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not section or not rows:
        raise Unreadable(f"{path} has no units, components or rows")
    scale = float(units.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read, {section.group(1)} declared")
    boxes = []
    for site, x, y, columns, lines, x_step, y_step in rows:
        if masters.get(site, ("",))[0] != "SITE":
            raise Unreadable(f"{path}: site {site} is in no LEF")
        _, width, height = masters[site]
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + (int(columns) - 1) * int(x_step) / scale + width,
                      y + (int(lines) - 1) * int(y_step) / scale + height))
    core = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
           (max(box[3] for box in boxes) - min(box[1] for box in boxes))
    return components, core


def classify(components, masters, path):
    """Counts of standard cells, SLVT cells, physical cells, macros and slices, and the area of what is not fill."""
    count = {"cells": 0, "slvt": 0, "physical": 0, "macros": 0, "slices": 0}
    area = 0.0
    unknown = set()
    for _, master in components:
        if master == "igu_slice":
            count["slices"] += 1
            continue
        if master not in masters:
            unknown.add(master)
            continue
        kind, width, height = masters[master]
        if kind == "BLOCK":
            count["macros"] += 1
            area += width * height
        elif kind in ("CORE SPACER", "CORE WELLTAP"):
            count["physical"] += 1
            if kind == "CORE WELLTAP":
                area += width * height
        else:
            count["cells"] += 1
            count["slvt"] += master.endswith("_ASAP7_75t_SL")
            area += width * height
    if unknown:
        raise Unreadable(f"{path}: masters in no LEF: {' '.join(sorted(unknown)[:5])}")
    return count, area


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def slvt(report_dir):
    masters = read_lef()
    counts = {}
    lines = []
    for level in LEVELS:
        path = source(level, "DEF")
        components, _ = read_def(path, masters)
        counts[level], _ = classify(components, masters, path)
        if counts[level]["cells"] == 0:
            raise Unreadable(f"{path} holds no standard cell")
    slices = counts["igu_top"]["slices"]
    if slices != SLICES:
        raise Unreadable(f"the top holds {slices} slices, {SLICES} expected")
    whole_slvt = counts["igu_top"]["slvt"] + slices * counts["igu_slice"]["slvt"]
    whole_cells = counts["igu_top"]["cells"] + slices * counts["igu_slice"]["cells"]
    shares = {level: counts[level]["slvt"] / counts[level]["cells"] for level in LEVELS}
    shares["whole"] = whole_slvt / whole_cells
    lines.append("level\tslvt_cells\tstandard_cells\tshare_pct\tlimit_pct")
    for level in LEVELS:
        lines.append(f"{level}\t{counts[level]['slvt']}\t{counts[level]['cells']}\t{100 * shares[level]:.2f}\t{100 * SLVT_LIMIT:.0f}")
    lines.append(f"whole\t{whole_slvt}\t{whole_cells}\t{100 * shares['whole']:.2f}\t{100 * SLVT_LIMIT:.0f}")
    (report_dir / "summary.tsv").write_text("\n".join(lines) + "\n")
    passed = all(share <= SLVT_LIMIT for share in shares.values())
    print(f"slvt_share: {'PASS' if passed else 'FAIL'}, SLVT over standard cells (fill, taps and decaps left out): "
          f"slice {100 * shares['igu_slice']:.1f}%, top {100 * shares['igu_top']:.1f}%, "
          f"whole with {slices} slices {100 * shares['whole']:.1f}%, limit {100 * SLVT_LIMIT:.0f}% ({STAGE})")
    return passed


def utilization(report_dir):
    masters = read_lef()
    path = source("igu_slice", "DEF")
    components, core = read_def(path, masters)
    count, area = classify(components, masters, path)
    low, high = (float(value) for value in settings("igu_slice")["utilization_limits"])
    target = float(settings("igu_slice")["core_utilization"][0])
    share = area / core
    (report_dir / "summary.tsv").write_text(
        "cells_and_macros_um2\tcore_um2\tutilization_pct\ttarget_pct\tlow_pct\thigh_pct\n"
        f"{area:.2f}\t{core:.2f}\t{100 * share:.2f}\t{100 * target:.0f}\t{100 * low:.0f}\t{100 * high:.0f}\n")
    passed = low <= share <= high
    print(f"slice_utilization: {'PASS' if passed else 'FAIL'}, {100 * share:.1f}% of the {core:.1f} um2 core "
          f"({count['cells']} cells, taps and {count['macros']} macros, fill and decaps left out), "
          f"target {100 * target:.0f}%, limits {100 * low:.1f}% to {100 * high:.1f}% ({STAGE})")
    return passed


def chains(report_dir):
    masters = read_lef()
    lines = ["level\tchain\tflops\tmean\toff_pct\tlimit_pct"]
    words = []
    passed = True
    for level in LEVELS:
        wanted = int(settings(level)["scan_chains"][0])
        tolerance = float(settings(level)["chain_tolerance"][0])
        placed = {name.replace("\\", "") for name, _ in read_def(source(level, "DEF"), masters)[0]}
        path = source(level, "CHAINS")
        positions = {}
        with open(path) as table:
            for number, row in enumerate(csv.reader(table, delimiter="\t"), 1):
                if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
                    raise Unreadable(f"{path} line {number} is not chain, position, instance, clock")
                chain, position, instance, clock = int(row[0]), int(row[1]), row[2].replace("\\", ""), row[3]
                if instance not in placed:
                    raise Unreadable(f"{path} line {number}: {instance} is not in the {STAGE} layout")
                # A lockup latch takes the position of the flop after it.
                positions.setdefault(chain, [])
                if clock != "lockup":
                    positions[chain].append(position)
        if sorted(positions) != list(range(wanted)):
            raise Unreadable(f"{path} has chains {sorted(positions)}, {wanted} expected")
        for chain, found in positions.items():
            if sorted(found) != list(range(len(found))):
                raise Unreadable(f"{path}: chain {chain} has gaps or repeats in its flops' positions")
        flops = {chain: len(found) for chain, found in positions.items()}
        mean = statistics.mean(flops.values())
        worst = 0.0
        for chain in sorted(flops):
            off = abs(flops[chain] - mean) / mean
            worst = max(worst, off)
            lines.append(f"{level}\t{chain}\t{flops[chain]}\t{mean:.1f}\t{100 * off:.2f}\t{100 * tolerance:.0f}")
        passed &= worst <= tolerance
        words.append(f"{level.split('_')[1]} {{{' '.join(str(flops[chain]) for chain in sorted(flops))}}} "
                     f"{100 * worst:.2f}% from the mean")
    (report_dir / "summary.tsv").write_text("\n".join(lines) + "\n")
    print(f"chain_balance: {'PASS' if passed else 'FAIL'}, flops a chain: {', '.join(words)}, "
          f"limit {100 * tolerance:.0f}% ({STAGE})")
    return passed


if __name__ == "__main__":
    figures = {"slvt_share": slvt, "slice_utilization": utilization, "chain_balance": chains}
    if len(sys.argv) != 3 or sys.argv[1] not in figures:
        sys.exit(__doc__)
    name, figure = sys.argv[1], figures[sys.argv[1]]
    folder = Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    try:
        ok = figure(folder)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"{name}: FAIL, {error}")
        ok = False
    sys.exit(0 if ok else 1)
