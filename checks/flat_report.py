#!/usr/bin/env python3
# ============================================================================
# flat_report.py : tables and verdicts of the flat checks
# ============================================================================
"""Reads the flat sessions' folders and prints one PASS or FAIL line.

    flat_report.py timing REPORT_DIR MODES CLOCKS
    flat_report.py skew   REPORT_DIR MODE  CLOCKS
"""

import csv
import json
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
PHYSICAL_ONLY = re.compile(r"module (TAPCELL|FILLER|DECAP)\w* not found")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def session_faults(folder):
    """What shows that a session did not run whole, as short phrases."""
    faults = []
    log_path = folder / "session.log"
    if not log_path.is_file():
        return [f"{folder.name}: no session log"]
    log = log_path.read_text(errors="replace")
    status = (folder / "status").read_text().strip() if (folder / "status").is_file() else "none"
    if status != "0":
        faults.append(f"{folder.name}: sta exited {status}")
    if "FLAT-DONE" not in log:
        faults.append(f"{folder.name}: reports not finished")
    for line in log.splitlines():
        if line.startswith("FLAT-ERROR"):
            faults.append(f"{folder.name}: {line.split(':', 1)[1].strip()}")
        elif re.match(r"Error\b", line):
            faults.append(f"{folder.name}: {line.strip()}")
        elif line.startswith("Warning 198") and not PHYSICAL_ONLY.search(line):
            faults.append(f"{folder.name}: black box, {line.split(',', 1)[-1].strip()}")
        elif re.search(r"\.spef line \d+", line) or "not found" in line and "Warning 198" not in line:
            faults.append(f"{folder.name}: {line.strip()}")
    return faults


def seconds(folder):
    path = folder / "seconds"
    return path.read_text().strip() if path.is_file() else "?"


def number(text):
    """A finite figure, or None for anything that is not one."""
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if abs(value) < 1e9 else None


def signed(value):
    return "missing" if value is None else f"{value:+.1f} ps"


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
def timing(report_dir, modes, clocks):
    rows, faults, worst, times = [], [], {}, []
    for mode in modes:
        for corner in CORNERS:
            folder = report_dir / f"{mode}_{corner}"
            faults += session_faults(folder)
            times.append(f"{mode}_{corner} {seconds(folder)} s")
            figures = {}
            path = folder / "figures.txt"
            if path.is_file():
                for line in path.read_text().splitlines():
                    words = line.split()
                    if len(words) == 3 and words[0] == "worst":
                        figures[words[1]] = number(words[2])
            for check in ("setup", "hold"):
                value = figures.get(f"{check}_ps")
                worst[(mode, corner, check)] = value
                if value is None:
                    faults.append(f"{mode}_{corner}: no worst {check} slack")
                rows.append([mode, corner, check, "worst", "" if value is None else f"{value:.1f}", "", "", ""])
                try:
                    # Warnings that the report raises share its file, ahead of the JSON.
                    text = (folder / f"{check}.json").read_text()
                    paths = json.loads(text[text.index('{"checks"'):])["checks"]
                except (OSError, ValueError, KeyError):
                    faults.append(f"{mode}_{corner}: {check}.json unreadable")
                    continue
                if not paths:
                    faults.append(f"{mode}_{corner}: no {check} path reported")
                paths = sorted(paths, key=lambda path: path["slack"])[:5]
                for rank, path in enumerate(paths, 1):
                    rows.append([mode, corner, check, str(rank), f"{path['slack'] * 1e12:.1f}",
                                 path["path_group"], path["startpoint"], path["endpoint"]])

    with open(report_dir / "summary.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["mode", "corner", "check", "rank", "slack_ps", "path_group", "startpoint", "endpoint"])
        writer.writerows(rows)
    (report_dir / "faults.txt").write_text("".join(f"{fault}\n" for fault in faults))
    (report_dir / "sessions.txt").write_text("".join(f"{line}\n" for line in times))

    words = []
    passed = not faults
    for check in ("setup", "hold"):
        found = [(value, mode, corner) for (mode, corner, kind), value in worst.items() if kind == check and value is not None]
        if not found:
            words.append(f"worst {check} missing")
            continue
        value, mode, corner = min(found)
        passed &= value >= 0
        words.append(f"worst {check} {signed(value)} ({mode}, {corner})")
    missing = [key for key, value in worst.items() if value is None]
    passed &= not missing
    verdict = "PASS" if passed else "FAIL"
    detail = f"; {len(faults)} faults, first: {faults[0]}" if faults else ""
    gaps = []
    for folder in sorted(report_dir.iterdir()):
        log = folder / "session.log"
        if folder.is_dir() and log.is_file():
            gaps += [int(n) for n in re.findall(r"^FLAT-ESTIMATE: (\d+) ", log.read_text(errors="replace"), re.M)]
    if gaps:
        detail += f"; wires estimated from placement, up to {max(gaps)} drivers timed without wire"
    print(f"flat_timing: {verdict}, {', '.join(words)}, {len(modes) * len(CORNERS) - len({key[:2] for key in missing})} "
          f"of {len(modes) * len(CORNERS)} sessions read, clocks {clocks}{detail}")
    return passed


# ----------------------------------------------------------------------------
# Clock skew across the levels
# ----------------------------------------------------------------------------
def spread(values):
    return min(values), max(values), statistics.mean(values)


def skew(report_dir, mode, clocks):
    faults, rows, boundary_rows, verdicts, times = [], [], [], [], []
    for corner in CORNERS:
        folder = report_dir / f"{mode}_{corner}"
        faults += session_faults(folder)
        times.append(f"{mode}_{corner} {seconds(folder)} s")
        try:
            with open(folder / "clocks.tsv") as table:
                periods = {row["clock"]: number(row["period_ps"]) for row in csv.DictReader(table, delimiter="\t")}
            with open(folder / "arrivals.tsv") as table:
                sinks = list(csv.DictReader(table, delimiter="\t"))
        except OSError as error:
            faults.append(f"{mode}_{corner}: {error.strerror} {error.filename}")
            continue
        if not sinks or any(None in row.values() or len(row) != 6 for row in sinks):
            faults.append(f"{mode}_{corner}: arrivals.tsv empty or cut short")
            continue

        unclocked = {row["pin"] for row in sinks if number(row["arrival_ps"]) is None}
        reached = {}
        for row in sinks:
            reached[row["pin"]] = reached.get(row["pin"], 0) + 1
        shared = {pin for pin, count in reached.items() if count > 1}
        for row in sinks:
            if row["boundary"] == "1" and (row["pin"] in unclocked or row["pin"] in shared):
                faults.append(f"{mode}_{corner}: boundary register {row['pin']} has no single clock arrival")
        timed = [row for row in sinks if row["pin"] not in unclocked and row["pin"] not in shared]

        for clock in sorted({row["clock"] for row in timed}):
            period = periods.get(clock)
            if period is None:
                faults.append(f"{mode}_{corner}: no period for {clock}")
                continue
            bar = max(0.05 * period, 30.0)
            mine = [row for row in timed if row["clock"] == clock]
            arrival = {row["pin"]: float(row["arrival_ps"]) for row in mine}
            registers = [row for row in mine if row["kind"] == "register"]
            if not registers:
                continue
            mean = statistics.mean(arrival[row["pin"]] for row in registers)

            groups = {"all": mine, "registers": registers, "macros": [row for row in mine if row["kind"] == "macro"]}
            for level in sorted({row["level"] for row in registers}, key=lambda name: (name != "top", name)):
                groups[level] = [row for row in registers if row["level"] == level]
            top = [arrival[row["pin"]] for row in groups.get("top", [])]
            for name, members in groups.items():
                if not members:
                    continue
                low, high, average = spread([arrival[row["pin"]] for row in members])
                offset = f"{average - statistics.mean(top):.1f}" if top and name.startswith("u_slice") else ""
                level_span = ""
                if top and name.startswith("u_slice"):
                    level_span = f"{max(high, max(top)) - min(low, min(top)):.1f}"
                rows.append([corner, clock, name, len(members), f"{low:.1f}", f"{high:.1f}", f"{average:.1f}",
                             f"{high - low:.1f}", offset, level_span])

            across = [(abs(arrival[row["pin"]] - mean), row["pin"], row["level"]) for row in registers if row["boundary"] == "1"]
            for off, pin, level in sorted(across, reverse=True):
                boundary_rows.append([corner, clock, pin, level, f"{arrival[pin]:.1f}", f"{mean:.1f}", f"{off:.1f}", f"{bar:.1f}"])
            if across:
                off, pin, level = max(across)
                over = sum(gap > bar for gap, _, _ in across)
                verdicts.append((off <= bar, corner, clock, off, bar, pin, over, len(across)))
        if not any(verdict[1:3] == (corner, "core_clk") for verdict in verdicts):
            faults.append(f"{mode}_{corner}: no core_clk register found across the slice boundary")

    with open(report_dir / "summary.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["corner", "clock", "group", "sinks", "min_ps", "max_ps", "mean_ps", "skew_ps",
                         "mean_after_top_ps", "span_with_top_ps"])
        writer.writerows(rows)
    with open(report_dir / "boundary.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["corner", "clock", "pin", "level", "arrival_ps", "mean_ps", "offset_ps", "bar_ps"])
        writer.writerows(boundary_rows)
    (report_dir / "faults.txt").write_text("".join(f"{fault}\n" for fault in faults))
    (report_dir / "sessions.txt").write_text("".join(f"{line}\n" for line in times))

    passed = not faults and bool(verdicts) and all(verdict[0] for verdict in verdicts)
    words = []
    for ok, corner, clock, off, bar, pin, over, count in verdicts:
        if clock == "core_clk" or not ok:
            words.append(f"{clock} {corner} {off:.1f} ps (bar {bar:.1f}, {over} of {count} over)")
    offsets = [float(row[8]) for row in rows if row[1] == "core_clk" and row[8]]
    if offsets:
        words.append(f"slice means {min(offsets):+.1f} to {max(offsets):+.1f} ps from the top's")
    detail = f"; {len(faults)} faults, first: {faults[0]}" if faults else ""
    print(f"clock_skew_levels: {'PASS' if passed else 'FAIL'}, boundary registers from the mean: "
          f"{', '.join(words) or 'none measured'}, clocks {clocks}{detail}")
    return passed


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] not in ("timing", "skew"):
        sys.exit(__doc__)
    command, folder, modes, clocks = sys.argv[1:]
    if command == "timing":
        ok = timing(Path(folder), modes.split(), clocks)
    else:
        ok = skew(Path(folder), modes, clocks)
    sys.exit(0 if ok else 1)
