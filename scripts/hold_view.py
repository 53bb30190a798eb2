#!/usr/bin/env python3
"""Hold view of a partition: its timing view with each output's clock arcs moved to the earliest path.

write_timing_model gives an output one arc from each clock edge, timed on the latest path, so a top that reads the
view sees the output change as late as it ever does and passes hold checks that flat timing misses. The abstract
session measures each output's earliest and latest arrival from each clock edge (without derates, from a source
latency of 0, as the view is written) into a table of its mode; this script moves the cell_rise and cell_fall tables
of every output arc by the earliest minus the latest arrival of its output edge, and leaves the transitions. The
top's hold repair reads the result in place of the view; sign-off and the top's other stages read the view itself.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from merge_liberty import LibertyError, cell_pins, parse, unquote  # noqa: E402

EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def read_tables(paths):
    """(port, clock, clock_edge, output_edge) -> earliest minus latest arrival in ns, from the abstract's tables."""
    offsets = {}
    for path in paths:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            raise LibertyError(f"{path}: no rows")
        for number, row in enumerate(rows, start=2):
            try:
                key = (row["port"], row["clock"], row["clock_edge"], row["output_edge"])
                early, late = float(row["min_ns"]), float(row["max_ns"])
            except (KeyError, TypeError, ValueError) as error:
                raise LibertyError(f"{path}:{number}: unreadable row ({error})")
            if key[2] not in ("rise", "fall") or key[3] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{number}: edges are rise or fall, not {key[2]} and {key[3]}")
            if early > late + 1e-6:
                raise LibertyError(f"{path}:{number}: {key[0]} arrives earliest at {early} ns, after its latest "
                                   f"{late} ns")
            if key in offsets:
                raise LibertyError(f"{path}:{number}: {key[0]} from {key[1]} {key[2]} to {key[3]} appears twice")
            offsets[key] = early - late
    return offsets


def moved_values(text, offset, where):
    """A values(...) argument with every number moved by offset, each row's quoting and layout kept."""
    def move(match):
        return f"{float(match.group()) + offset:.5f}"
    moved, count = NUMBER.subn(move, text)
    if count == 0:
        raise LibertyError(f"{where}: a values attribute without numbers")
    return moved


def hold_view(lib_path, table_paths, output_path):
    text, library = parse(lib_path)
    offsets = read_tables(table_paths)
    cells = library.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"{lib_path}: one cell expected, found {len(cells)}")
    _, pins = cell_pins(cells[0], f"{lib_path}: cell({cells[0].args})")
    edits = []
    used = set()
    arcs = 0
    for name, pin in pins.items():
        if pin.attribute("direction") != "output":
            continue
        for group in pin.groups("timing"):
            edge = EDGE_TYPES.get(group.attribute("timing_type"))
            if edge is None:
                continue
            clock = group.attribute("related_pin")
            arcs += 1
            for table in group.groups():
                output_edge = TABLES.get(table.name)
                if output_edge is None:
                    continue
                key = (name, clock, edge, output_edge)
                if key not in offsets:
                    raise LibertyError(f"{lib_path}: pin({name}) has an arc from {clock} {edge} to {output_edge}, "
                                       "but the tables give no earliest arrival for it")
                used.add(key)
                values = [node for node in table.children if node.kind == "complex" and node.name == "values"]
                if len(values) != 1:
                    raise LibertyError(f"{lib_path}: pin({name}) {table.name} has {len(values)} values attributes")
                start, end = values[0].args_span
                edits.append((start, end, moved_values(text[start:end], offsets[key], f"pin({name}) {table.name}")))
    if arcs == 0:
        raise LibertyError(f"{lib_path}: no output has a clock arc")
    unused = sorted(set(offsets) - used)
    ports = {unquote(name) for name in pins}
    stray = [key for key in unused if key[0] not in ports]
    if stray:
        raise LibertyError(f"the tables name {len(stray)} output edges of ports that the view lacks, first "
                           f"{stray[0][0]}")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    header = (f"/* Hold view: {Path(lib_path).name} with each output's clock arcs moved to its earliest path, "
              f"written by scripts/hold_view.py from {', '.join(Path(path).name for path in table_paths)} */\n")
    Path(output_path).write_text(header + text)
    moved = [offsets[key] for key in used]
    return arcs, len(edits), min(moved), len(unused)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the partition's view of one corner, both modes merged")
    parser.add_argument("--tables", nargs="+", required=True,
                        help="the abstract's tables of earliest and latest clock to output, one a mode")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        arcs, tables, largest, unused = hold_view(args.lib, args.tables, args.output)
    except (LibertyError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"{args.output}: {arcs} output arcs, {tables} delay tables moved, the largest by {largest:.3f} ns; "
          f"{unused} measured output edges without an arc in the view")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
