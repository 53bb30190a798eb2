#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.\-]*")
CLOCK_GROUPS = {"timing", "min_pulse_width", "minimum_period"}
TIMING_KEY = ("related_pin", "timing_type", "timing_sense", "when", "related_output_pin")


class LibertyError(Exception):
    pass


@dataclass
class Node:
    kind: str
    name: str
    start: int
    end: int = 0
    args: str = ""
    args_span: tuple = (0, 0)
    value: str = ""
    children: list = field(default_factory=list)

    def groups(self, name=None):
        return [child for child in self.children if child.kind == "group" and name in (None, child.name)]

    def attributes(self):
        return [child for child in self.children if child.kind != "group"]

    def attribute(self, name):
        found = [child.value for child in self.children if child.kind == "simple" and child.name == name]
        return unquote(found[0]) if found else None

    def label(self):
        return f"{self.name}({self.args})" if self.kind == "group" else self.name


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def squeeze(text):
    return " ".join(text.replace("\\\n", " ").split())


def signature(node):
    if node.kind == "simple":
        return ("simple", node.name, squeeze(node.value))
    if node.kind == "complex":
        return ("complex", node.name, squeeze(node.args))
    return ("group", node.name, squeeze(node.args), tuple(signature(child) for child in node.children))


# PARSER
# Groups, simple attributes (name : value ;) and complex attributes (name (args) ;), with their spans in the text.
# A semicolon may be left off at the end of a line, as write_timing_model does after a cell's area.
class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.pos = 0
        self.newlines = [index for index, char in enumerate(text) if char == "\n"]

    def line(self, pos):
        return bisect.bisect_right(self.newlines, pos - 1) + 1

    def fail(self, pos, message):
        raise LibertyError(f"{self.path}:{self.line(pos)}: {message}")

    def skip(self, newlines=True):
        text = self.text
        while self.pos < len(text):
            char = text[self.pos]
            if char in " \t\r" or (newlines and char == "\n"):
                self.pos += 1
            elif text.startswith("\\\n", self.pos):
                self.pos += 2
            elif text.startswith("/*", self.pos):
                close = text.find("*/", self.pos + 2)
                if close < 0:
                    self.fail(self.pos, "comment is not closed")
                self.pos = close + 2
            else:
                return

    def string(self):
        start = self.pos
        self.pos += 1
        while self.pos < len(self.text):
            char = self.text[self.pos]
            if char == "\\":
                self.pos += 2
            elif char == '"':
                self.pos += 1
                return
            else:
                self.pos += 1
        self.fail(start, "string is not closed")

    def parens(self):
        start = self.pos
        depth = 0
        while self.pos < len(self.text):
            char = self.text[self.pos]
            if char == '"':
                self.string()
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    self.pos += 1
                    return start + 1, self.pos - 1
            elif char in "{}":
                break
            self.pos += 1
        self.fail(start, "parenthesis is not closed")

    def value(self):
        start = self.pos
        while self.pos < len(self.text):
            char = self.text[self.pos]
            if char == '"':
                self.string()
            elif self.text.startswith("\\\n", self.pos):
                self.pos += 2
            elif char in ";\n}":
                break
            else:
                self.pos += 1
        return self.text[start:self.pos].strip()

    def statement(self):
        start = self.pos
        match = NAME.match(self.text, self.pos)
        if not match:
            self.fail(start, f"unexpected '{self.text[start]}'")
        name = match.group()
        self.pos = match.end()
        self.skip(newlines=False)
        if self.text.startswith(":", self.pos):
            self.pos += 1
            node = Node("simple", name, start, value=self.value())
            if self.text.startswith(";", self.pos):
                self.pos += 1
            node.end = self.pos
            return node
        if not self.text.startswith("(", self.pos):
            self.fail(start, f"'{name}' is followed by neither ':' nor '('")
        args_span = self.parens()
        node = Node("complex", name, start, args=self.text[args_span[0]:args_span[1]].strip(), args_span=args_span)
        after_args = self.pos
        self.skip()
        if self.text.startswith("{", self.pos):
            node.kind = "group"
            self.pos += 1
            node.children = self.block(node)
            self.pos += 1
        elif self.text.startswith(";", self.pos):
            self.pos += 1
        else:
            self.pos = after_args
        node.end = self.pos
        return node

    def block(self, group):
        children = []
        while True:
            self.skip()
            if self.pos >= len(self.text):
                if group is None:
                    return children
                self.fail(group.start, f"unbalanced braces: {group.label()} is not closed")
            char = self.text[self.pos]
            if char == "}":
                if group is None:
                    self.fail(self.pos, "unbalanced braces: '}' closes no group")
                return children
            if char == ";":
                self.pos += 1
                continue
            children.append(self.statement())


def parse(path):
    text = Path(path).read_text()
    parser = Parser(text, path)
    top = parser.block(None)
    libraries = [node for node in top if node.kind == "group" and node.name == "library"]
    if len(top) != 1 or len(libraries) != 1:
        found = ", ".join(node.label() for node in top) or "none"
        raise LibertyError(f"{path}: one library group expected, found {found}")
    return text, libraries[0]


# MERGE
def unique(nodes, where):
    found = {}
    for node in nodes:
        if node.label() in found:
            raise LibertyError(f"{where}: duplicate group {node.label()}")
        found[node.label()] = node
    return found


def same_attributes(func, shift, where):
    func_set = Counter(signature(node) for node in func.attributes())
    shift_set = Counter(signature(node) for node in shift.attributes())
    if func_set != shift_set:
        differing = sorted({entry[1] for entry in (func_set - shift_set) + (shift_set - func_set)})
        raise LibertyError(f"{where}: attributes differ between the models: {', '.join(differing)}")


def cell_pins(cell, where):
    pins = {}
    buses = unique(cell.groups("bus"), where)
    for owner in [cell, *buses.values()]:
        for pin in owner.groups("pin"):
            name = unquote(pin.args)
            if name in pins:
                raise LibertyError(f"{where}: duplicate group pin({pin.args})")
            pins[name] = pin
    return buses, pins


def timing_key(group):
    return (group.name, *(group.attribute(name) for name in TIMING_KEY))


def describe(key):
    details = ", ".join(f"{name} {value}" for name, value in zip(TIMING_KEY, key[1:]) if value)
    return f"{key[0]}() group: {details}"


class Merge:
    def __init__(self, func_path, shift_path, clock):
        self.func_path = Path(func_path)
        self.shift_path = Path(shift_path)
        self.clock = clock
        self.func_text, self.func_library = parse(func_path)
        self.shift_text, self.shift_library = parse(shift_path)
        self.edits = []
        self.templates = {}
        self.added_groups = 0
        self.added_attributes = 0
        self.added_templates = 0

    def indent(self, node):
        line_start = self.shift_text.rfind("\n", 0, node.start) + 1
        prefix = self.shift_text[line_start:node.start]
        return prefix if not prefix.strip() else "  "

    # A shift node's own text, its table templates renamed where the functional model names them otherwise
    def shift_source(self, node):
        renames = []
        pending = [node]
        while pending:
            current = pending.pop()
            pending += current.groups()
            if current is not node and current.args in self.templates and self.templates[current.args] != current.args:
                renames.append((current.args_span, self.templates[current.args]))
        text = self.shift_text[node.start:node.end]
        for (start, end), name in sorted(renames, reverse=True):
            text = text[:start - node.start] + name + text[end - node.start:]
        return "\n" + self.indent(node) + text

    def insert_after(self, position, text):
        self.edits.append((position, len(self.edits), text))

    def check_library(self):
        func, shift = self.func_library, self.shift_library
        where = f"library({shift.args})"
        if squeeze(func.args) != squeeze(shift.args):
            raise LibertyError(f"the models are of libraries {func.args} and {shift.args}")
        same_attributes(func, shift, where)
        func_groups = unique([group for group in func.groups() if group.name != "cell"],
                             f"{self.func_path}: {where}")
        shift_groups = unique([group for group in shift.groups() if group.name != "cell"],
                              f"{self.shift_path}: {where}")
        for label, group in shift_groups.items():
            if group.name.endswith("_template"):
                continue
            if label not in func_groups or signature(func_groups[label]) != signature(group):
                raise LibertyError(f"{where}: the shift model's {label} has no equal in the functional model")

    # Each shift template maps to the functional one of the same content, or is added under a new name
    def map_templates(self):
        func_templates = [group for group in self.func_library.groups() if group.name.endswith("_template")]
        names = {group.args for group in func_templates}
        body = {(group.name, signature(group)[3]): group.args for group in func_templates}
        last = max(func_templates, key=lambda group: group.end, default=None)
        for group in self.shift_library.groups():
            if not group.name.endswith("_template"):
                continue
            known = body.get((group.name, signature(group)[3]))
            if known is not None:
                self.templates[group.args] = known
                continue
            name = f"{group.args}_shift"
            while name in names:
                name += "_"
            names.add(name)
            self.templates[group.args] = name
            self.added_templates += 1
            text = self.shift_text[group.start:group.end]
            text = text[:group.args_span[0] - group.start] + name + text[group.args_span[1] - group.start:]
            if last is not None:
                self.insert_after(last.end, "\n" + self.indent(group) + text)
            else:
                cell = self.func_library.groups("cell")[0]
                self.insert_after(cell.start, text + "\n" + self.indent(group))

    def merge_pin(self, name, func_pin, shift_pin):
        where = f"pin({name})"
        is_clock = name == self.clock
        func_attributes = {node.name: node for node in func_pin.attributes()}
        body_start = self.func_text.index("{", func_pin.args_span[1]) + 1
        attribute_end = max((node.end for node in func_pin.attributes()), default=body_start)
        for node in shift_pin.attributes():
            kept = func_attributes.get(node.name)
            if kept is not None:
                if signature(kept) != signature(node):
                    raise LibertyError(f"{where}: {node.name} is {kept.value or kept.args} in the functional model "
                                       f"and {node.value or node.args} in the shift model")
            elif is_clock:
                self.insert_after(attribute_end, self.shift_source(node))
                self.added_attributes += 1
            else:
                raise LibertyError(f"{where}: the shift model's attribute {node.name} has no place in the "
                                   "functional model")

        # TIMING GROUPS

        keys = Counter(timing_key(group) for group in func_pin.groups())
        group_end = max((node.end for node in func_pin.children), default=attribute_end)
        for group in shift_pin.groups():
            related = group.attribute("related_pin")
            if is_clock:
                allowed = related in (None, self.clock) and group.name in CLOCK_GROUPS
            else:
                allowed = related == self.clock and group.name == "timing"
            if not allowed:
                raise LibertyError(f"{where}: the shift model's {group.label()} group is related to "
                                   f"{related or 'no pin'}, not {self.clock}")
            keys[timing_key(group)] += 1
            self.insert_after(group_end, self.shift_source(group))
            self.added_groups += 1
        duplicates = [key for key, count in keys.items() if count > 1]
        if duplicates:
            raise LibertyError(f"{where}: duplicate {describe(duplicates[0])}")

    def run(self):
        self.check_library()
        func_cells = self.func_library.groups("cell")
        shift_cells = self.shift_library.groups("cell")
        if len(func_cells) != 1 or len(shift_cells) != 1:
            raise LibertyError(f"one cell a model expected, found {len(func_cells)} functional and "
                               f"{len(shift_cells)} shift")
        func_cell, shift_cell = func_cells[0], shift_cells[0]
        where = f"cell({shift_cell.args})"
        if squeeze(func_cell.args) != squeeze(shift_cell.args):
            raise LibertyError(f"the models are of cells {func_cell.args} and {shift_cell.args}")
        same_attributes(func_cell, shift_cell, where)
        for group in shift_cell.groups():
            if group.name not in ("pin", "bus"):
                raise LibertyError(f"{where}: the shift model's {group.label()} group has no place in the "
                                   "functional model")

        # PINS
        func_buses, func_pins = cell_pins(func_cell, f"{self.func_path}: {where}")
        shift_buses, shift_pins = cell_pins(shift_cell, f"{self.shift_path}: {where}")
        for model, own, other in (("shift", func_pins, shift_pins), ("functional", shift_pins, func_pins)):
            missing = [name for name in own if name not in other]
            if missing:
                raise LibertyError(f"{where}: {len(missing)} pins missing in the {model} model: "
                                   f"{', '.join(missing[:8])}")
        for label, bus in shift_buses.items():
            if label not in func_buses:
                raise LibertyError(f"{where}: {label} missing in the functional model")
            same_attributes(func_buses[label], bus, f"{where}: {label}")
        if self.clock not in shift_pins:
            raise LibertyError(f"{where}: no pin {self.clock}")
        if shift_pins[self.clock].attribute("clock") != "true":
            raise LibertyError(f"{where}: {self.clock} is not a clock in the shift model")

        # ADDITIONS
        self.map_templates()
        for name, func_pin in func_pins.items():
            self.merge_pin(name, func_pin, shift_pins[name])
        if self.added_groups == 0:
            raise LibertyError(f"{where}: the shift model has no {self.clock} arc")

    # The merged text is read back: every functional group is there, with the added ones beside it
    def verify(self, text, path):
        parser = Parser(text, path)
        top = parser.block(None)
        cell = top[0].groups("cell")[0]
        _, pins = cell_pins(cell, path)
        _, func_pins = cell_pins(self.func_library.groups("cell")[0], self.func_path)
        found = sum(len(pin.groups()) for pin in pins.values())
        expected = sum(len(pin.groups()) for pin in func_pins.values()) + self.added_groups
        if found != expected:
            raise LibertyError(f"{path}: {found} pin groups read back, {expected} written")

    def text(self, tool):
        merged = self.func_text
        for position, _, text in sorted(self.edits, reverse=True):
            merged = merged[:position] + text + merged[position:]
        header = (f"/* Generated by {tool} from {self.func_path.name}, with the {self.clock} arcs of "
                  f"{self.shift_path.name} */\n")
        return header + merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, help="functional model")
    parser.add_argument("--shift", required=True, help="shift model")
    parser.add_argument("--clock", default="scan_clk", help="the shift mode's clock pin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    output = Path(args.output)
    try:
        merge = Merge(args.func, args.shift, args.clock)
        merge.run()
        text = merge.text("scripts/merge_liberty.py")
        merge.verify(text, output)
        temporary = output.with_name(output.name + ".tmp")
        temporary.write_text(text)
        os.replace(temporary, output)
    except (LibertyError, OSError) as error:
        print(f"merge_liberty: error: {error}", file=sys.stderr)
        return 1
    print(f"merge_liberty: {output.name} written: {merge.added_groups} groups, {merge.added_attributes} attributes "
          f"and {merge.added_templates} templates of the {args.clock} arcs added to {Path(args.func).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
