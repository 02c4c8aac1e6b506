#!/usr/bin/env python3
# ============================================================================
# port_margins.py : table of each interface's worst port slack
# ============================================================================
"""Reads the port margin sessions and prints the table of the integration
notes, with one PASS or FAIL line at the end.

    port_margins.py REPORT_DIR MODES
"""

import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_report import seconds, session_faults  # noqa: E402

INTERFACES = ("bank", "index", "elem", "csr", "tap", "scan", "resets")
SCAN_MODES = ("shift", "capture")
ALL_MODES = ("func", "shift", "capture", "mbist")
FUNCTION_MODES = ("func", "mbist")


def main():
    report_dir = Path(sys.argv[1])
    modes = sys.argv[2].split()
    faults = []
    slack = {}
    paths = {}
    for mode in modes:
        for corner in ("slow", "fast"):
            folder = report_dir / f"{mode}_{corner}"
            faults += session_faults(folder)
            table = folder / "margins.tsv"
            if not table.is_file():
                faults.append(f"{folder.name}: no margins.tsv")
                continue
            rows = list(csv.DictReader(table.open(), delimiter="\t"))
            # The resets are inputs only
            expected = 4 * len(INTERFACES) - 2
            if len(rows) != expected:
                faults.append(f"{folder.name}: {len(rows)} rows, {expected} expected")
            for row in rows:
                if row["slack_ps"] == "none":
                    continue
                try:
                    value = float(row["slack_ps"])
                except ValueError:
                    faults.append(f"{folder.name}: unparsed slack {row['slack_ps']!r}")
                    continue
                # The kit's time unit is the ps, and no path of this block
                # has a slack of 100 ns
                if abs(value) > 100000.0:
                    faults.append(f"{folder.name}: {row['interface']} slack {value} out of range, not in ps")
                    continue
                slack[(row["interface"], row["side"], row["direction"], mode, corner)] = value
                paths[(row["interface"], row["side"], row["direction"], mode, corner)] = (
                    row.get("startpoint", "?"), row.get("endpoint", "?"))
            print(f"{folder.name}: {seconds(folder)} s")

    # Setup at the slow corner in the modes where the budget applies, hold
    # over every mode and corner
    worst_paths = []
    print(f"{'interface':10} {'setup in':>10} {'setup out':>10} {'hold in':>10} {'hold out':>10}")
    for name in INTERFACES:
        setup_modes = {"scan": SCAN_MODES, "resets": ALL_MODES}.get(name, FUNCTION_MODES)
        cells = []
        for side, direction, corners, mode_list in (
            ("max", "in", ("slow",), setup_modes),
            ("max", "out", ("slow",), setup_modes),
            ("min", "in", ("slow", "fast"), modes),
            ("min", "out", ("slow", "fast"), modes),
        ):
            # The resets are inputs, bounded only by a maximum delay
            if name == "resets" and (direction == "out" or side == "min"):
                cells.append("n/a")
                continue
            values = [slack[(name, side, direction, mode, corner)]
                      for mode in mode_list for corner in corners
                      if (name, side, direction, mode, corner) in slack]
            if not values:
                faults.append(f"{name} {side} {direction}: no timed path")
                cells.append("none")
            else:
                cells.append(f"{min(values):+.1f}")
                worst = min((key for key in slack if key[:3] == (name, side, direction)
                             and key[3] in mode_list and key[4] in corners), key=slack.get)
                worst_paths.append(f"{name} {side} {direction}: {slack[worst]:+.1f} ps in {worst[3]} {worst[4]}, "
                                   f"{paths[worst][0]} to {paths[worst][1]}")
        print(f"{name:10} " + " ".join(f"{cell:>10}" for cell in cells))

    for line in worst_paths:
        print(line)
    negative = [key for key, value in slack.items() if value < 0]
    if faults or negative:
        for fault in faults:
            print(f"fault: {fault}")
        for key in negative:
            print(f"negative: {' '.join(key)} {slack[key]:+.1f} ps")
        print("port_margins: FAIL")
        return 1
    print("port_margins: PASS, every interface timed in every mode and corner with positive slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
