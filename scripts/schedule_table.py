#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

from clock_report import PLAN_TOLERANCE_NS

ROOT = Path(__file__).resolve().parents[1]
COLUMNS = ["level", "sink", "reason", "slow_ns", "typ_ns", "fast_ns"]
CORNERS = {"slow": ("slow_ns", "Slow"), "typ": ("typ_ns", "Typical"), "fast": ("fast_ns", "Fast")}
MEASURED = re.compile(r"^(slow|typ|fast) scheduled (\S+) planned ([-+]?\d+\.\d+) measured ([-+]?\d+\.\d+) ns$")


class TableError(Exception):
    pass


# SINK NAMES
# The schedule names a sink by its register or its synthesized cell, the report by the cell that holds the pin.
# Both come down to the register: the cell name less Yosys's $_..._ suffix, with no escapes, and the pin.

def sink_key(name):
    instance, _, pin = name.replace("\\", "").rpartition("/")
    if not instance or not pin:
        raise TableError(f"sink {name} is no instance and pin")
    return f"{re.sub(r'[$]_[A-Za-z0-9_]*_$', '', instance)}/{pin}"


def read_schedule(path):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                raise TableError(f"{path}: no column {', '.join(missing)}")
            rows = []
            for number, row in enumerate(reader, start=2):
                try:
                    plan = {corner: float(row[column]) for corner, (column, _) in CORNERS.items()}
                except (TypeError, ValueError):
                    raise TableError(f"{path} line {number}: an offset is not a number")
                rows.append({"level": row["level"].strip(), "sink": row["sink"].strip(),
                             "reason": " ".join(row["reason"].split()), "plan": plan,
                             "key": sink_key(row["sink"].strip())})
    except OSError as error:
        raise TableError(f"skew schedule: {error}")
    if not rows:
        raise TableError(f"{path}: no scheduled sink")
    return rows


def read_report(path):
    """The report's lines per scheduled sink: {(corner, printed sink): (planned, measured)}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"clock report: {error}")
    found = {}
    for number, line in enumerate(lines, start=1):
        if not re.match(r"^(slow|typ|fast) scheduled ", line):
            continue
        match = MEASURED.match(line)
        if not match:
            raise TableError(f"{path} line {number}: not understood: {line}")
        corner, sink, planned, measured = match.groups()
        if (corner, sink) in found:
            raise TableError(f"{path} line {number}: {sink} measured twice at {corner}")
        found[(corner, sink)] = (float(planned), float(measured))
    if not found:
        raise TableError(f"{path}: no scheduled sink measured")
    return found


# MATCHING

def measure(rows, report, level, copies):
    """Each row's measured offsets by corner and copy, and the faults of the match."""
    faults = []
    by_key = {}
    for (corner, sink), values in report.items():
        copy, _, rest = sink.partition("/") if sink.split("/", 1)[0] in copies else ("", "", sink)
        key = sink_key(rest)
        if (corner, copy, key) in by_key:
            faults.append(f"{sink} and {by_key[(corner, copy, key)][2]} are one scheduled sink at {corner}")
        by_key[(corner, copy, key)] = (*values, sink)

    used = set()
    for row in rows:
        row["measured"] = {}
        row_copies = [""] if row["level"] == level else copies
        if not row_copies:
            faults.append(f"{row['sink']}: a {row['level']} sink, which a report of {level} does not measure")
            continue
        for corner in CORNERS:
            for copy in row_copies:
                entry = by_key.get((corner, copy, row["key"]))
                where = f"{copy + '/' if copy else ''}{row['sink']}"
                if entry is None:
                    faults.append(f"{where}: no measured line at {corner}")
                    continue
                used.add((corner, copy, row["key"]))
                planned, measured, _ = entry
                if abs(planned - row["plan"][corner]) > 0.0005:
                    faults.append(f"{where}: the report planned {planned:+.3f} ns at {corner}, the schedule "
                                  f"{row['plan'][corner]:+.3f} ns; the report is older than the schedule")
                row["measured"].setdefault(corner, {})[copy] = measured
    for (corner, copy, key), entry in sorted(by_key.items()):
        if (corner, copy, key) not in used:
            faults.append(f"{entry[2]}: measured at {corner} but scheduled by no row")
    return faults


# DOCUMENT

def offset(value):
    return f"{value:+.3f}"


def span(values):
    low, high = min(values), max(values)
    return offset(low) if abs(high - low) < 0.0005 else f"{offset(low)} to {offset(high)}"


def document(rows, level, copies, record, schedule):
    title = f"Skew schedule measured on the routed {level}"
    lines = [".. Generated by scripts/schedule_table.py (make doc-schedule) from the skew schedule",
             f"   ({schedule}) and the clock report of run record {record}; not edited by hand.", "",
             title, "=" * len(title), "",
             f"Each scheduled ``clk_core`` sink with its reason, its planned offset at each corner and the offset",
             f"that scripts/clock_report.py measured flat on the routed {level} in run record {record}. An offset is",
             "the sink's arrival less the mean arrival of the unscheduled ``clk_core`` sinks at that corner.",
             f"A row of a partition stands for its copies, {', '.join(copies)}: the measured column gives the",
             "earliest and the latest of them. The last column gives the largest distance from plan over the",
             f"copies and corners, marked out where it reaches the tolerance of {PLAN_TOLERANCE_NS} ns.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 22 30 6 9 6 9 6 9 6", "",
             "   * - Sink", "     - Reason"]
    for _, name in CORNERS.values():
        lines += [f"     - {name} plan (ns)", f"     - {name} measured (ns)"]
    lines.append("     - From plan (ns)")

    worst = {corner: 0.0 for corner in CORNERS}
    over = {corner: 0 for corner in CORNERS}
    for row in rows:
        distance = 0.0
        cells = []
        for corner in CORNERS:
            measured = list(row["measured"][corner].values())
            for value in measured:
                error = round(abs(value - row["plan"][corner]), 3)
                distance = max(distance, error)
                worst[corner] = max(worst[corner], error)
                over[corner] += error >= PLAN_TOLERANCE_NS
            cells += [offset(row["plan"][corner]), span(measured)]
        label = f"{distance:.3f}" + (" (out)" if distance >= PLAN_TOLERANCE_NS else "")
        lines += [f"   * - ``{row['sink']}``" + ("" if row["level"] == level else f" ({row['level']})"),
                  f"     - {row['reason']}"] + [f"     - {cell}" for cell in cells] + [f"     - {label}"]

    sinks = sum(len(row["measured"]["slow"]) for row in rows)
    parts = [f"{worst[corner]:.3f} ns {name.lower()} ({over[corner] or 'none'} at {PLAN_TOLERANCE_NS} ns or more)"
             for corner, (_, name) in CORNERS.items()]
    lines += ["", f"Largest distance from plan over the {sinks} sinks of the {len(rows)} rows: {', '.join(parts)}."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="The skew schedule with each sink's measured offset, as a document")
    parser.add_argument("--schedule", default="constraints/skew_schedule.csv")
    parser.add_argument("--log", default="build/checks_clock_top.log", help="output of scripts/clock_report.py")
    parser.add_argument("--level", default="rtr_top", help="the level that the report measured")
    parser.add_argument("--copies", nargs="+", default=["u_port0", "u_port1", "u_port2", "u_port3"],
                        help="instances of the partition in that level")
    parser.add_argument("--run", nargs="+", required=True, help="run record of the report")
    parser.add_argument("--out", default="doc/skew_schedule.rst")
    args = parser.parse_args()

    try:
        records = [name for name in args.run if name.startswith(f"{args.level}_")] or args.run
        if len(records) != 1:
            raise TableError(f"name one run record of {args.level}, not {' '.join(args.run)}")
        if not (ROOT / "runs" / f"{records[0]}.rst").is_file():
            raise TableError(f"no run record runs/{records[0]}.rst")
        copies = args.copies if args.level == "rtr_top" else []
        rows = read_schedule(args.schedule)
        report = read_report(args.log)
        faults = measure(rows, report, args.level, copies)
        if faults:
            raise TableError("; ".join(faults[:20]) + (f"; and {len(faults) - 20} more" if len(faults) > 20 else ""))
        schedule = Path(args.schedule).resolve()
        named = schedule.relative_to(ROOT) if schedule.is_relative_to(ROOT) else schedule.name
        Path(args.out).write_text(document(rows, args.level, copies, records[0], named))
    except TableError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
