#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from pathlib import Path

from merge_liberty import LibertyError, cell_pins, parse, unquote

TEMPLATE = "check_ocv_slew"
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}


def read_checks(path):
    measured = {}
    slews = None
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        wanted = {"pin", "clock", "check", "edge", "slew_ns", "delta_ns"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise LibertyError(f"{path}: columns {', '.join(sorted(wanted))} expected")
        for number, row in enumerate(reader, start=2):
            try:
                slew = float(row["slew_ns"])
                delta = float(row["delta_ns"])
            except (TypeError, ValueError):
                raise LibertyError(f"{path}:{number}: slew or delta is not a number") from None
            if row["check"] not in CHECKS.values() or row["edge"] not in EDGES.values():
                raise LibertyError(f"{path}:{number}: unknown check {row['check']} or edge {row['edge']}")
            key = (row["pin"], row["clock"], row["check"], row["edge"])
            table = measured.setdefault(key, {})
            if slew in table:
                raise LibertyError(f"{path}:{number}: {' '.join(key)} measured twice at {slew} ns")
            table[slew] = delta
    if not measured:
        raise LibertyError(f"{path}: no measured check")
    for key, table in measured.items():
        if slews is None:
            slews = sorted(table)
        elif sorted(table) != slews:
            raise LibertyError(f"{path}: {' '.join(key)} is measured at other slews than the rest")
    if len(slews) < 2 or slews[0] != 0.0:
        raise LibertyError(f"{path}: the slews must start at 0 and have two values at least")
    return measured, slews


def scalar_value(text, group, where):
    if unquote(group.args) != "scalar":
        raise LibertyError(f"{where}: {group.name} has table {group.args}, a scalar expected")
    values = [child for child in group.children if child.kind == "complex" and child.name == "values"]
    if len(values) != 1:
        raise LibertyError(f"{where}: {group.name} has no single values()")
    try:
        return float(unquote(values[0].args))
    except ValueError:
        raise LibertyError(f"{where}: {group.name} value {values[0].args} is not a number") from None


def rewrite(lib_path, checks_path, tool):
    text, library = parse(lib_path)
    if f"lu_table_template({TEMPLATE})" in text.replace(" ", ""):
        raise LibertyError(f"{lib_path}: its check arcs are already rewritten")
    measured, slews = read_checks(checks_path)
    cells = library.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"{lib_path}: one cell expected, found {len(cells)}")
    _, pins = cell_pins(cells[0], lib_path)

    edits = []
    used = set()
    for name, pin in pins.items():
        for timing in pin.groups("timing"):
            check = CHECKS.get(timing.attribute("timing_type"))
            if check is None:
                continue
            clock = timing.attribute("related_pin")
            for group in timing.groups():
                edge = EDGES.get(group.name)
                if edge is None:
                    continue
                where = f"pin({name}) {check} to {clock}"
                value = scalar_value(text, group, where)
                key = (name, clock, check, edge)
                if key not in measured:
                    raise LibertyError(f"{where}: the {edge} check has no measurement in {checks_path}")
                used.add(key)
                table = measured[key]
                line_start = text.rfind("\n", 0, group.start) + 1
                indent = text[line_start:group.start]
                index = ", ".join(f"{slew:.5f}" for slew in slews)
                values = ", ".join(f"{value + table[slew]:.5f}" for slew in slews)
                edits.append((group.start, group.end,
                               f"{group.name}({TEMPLATE}) {{\n{indent}  index_1(\"{index}\");\n"
                               f"{indent}  values(\"{values}\");\n{indent}}}"))
    if not edits:
        raise LibertyError(f"{lib_path}: no setup or hold check to rewrite")

    templates = [group for group in library.groups() if group.name.endswith("_template")]
    if not templates:
        raise LibertyError(f"{lib_path}: no table template to place the new one beside")
    last = max(templates, key=lambda group: group.end)
    line_start = text.rfind("\n", 0, last.start) + 1
    indent = text[line_start:last.start]
    index = ", ".join(f"{slew:.5f}" for slew in slews)
    template = (f"\n{indent}lu_table_template({TEMPLATE}) {{\n{indent}  variable_1 : constrained_pin_transition;\n"
                f"{indent}  index_1(\"{index}\");\n{indent}}}")
    edits.append((last.end, last.end, template))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    header = (f"/* Check arcs rewritten by {tool} from {Path(checks_path).name}: the session's derates and the "
              f"input's slew added to write_timing_model's values */\n")
    return header + text, len(edits) - 1, len(set(measured) - used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="timing model, rewritten in place")
    parser.add_argument("--checks", required=True, help="measured differences, from flow/rtr_port/view_checks.tcl")
    args = parser.parse_args()

    lib = Path(args.lib)
    try:
        text, rewritten, unused = rewrite(lib, args.checks, "scripts/view_checks.py")
        parse_check = lib.with_name(lib.name + ".tmp")
        parse_check.write_text(text)
        parse(parse_check)
        os.replace(parse_check, lib)
    except (LibertyError, OSError) as error:
        print(f"view_checks: error: {error}", file=sys.stderr)
        return 1
    print(f"view_checks: {lib.name}: {rewritten} check values made tables over the input's slew; "
          f"{unused} measured checks have no arc in the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
