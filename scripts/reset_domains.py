#!/usr/bin/env python3
"""Reset-domain check: rst_cfg_n asserts at any point of a cycle, so a register that it clears asynchronously may reach
state that it keeps only through one register of that state's clock. Kept state is a register of another clock that
rst_cfg_n does not clear, and every pin of an SRAM port that writes. Read from the whole design's RTL, flattened by
Yosys."""
import argparse
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
LIBERTY = [PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           SRAM_LIBS / "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
           SRAM_LIBS / "RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib"]

# Kit cells that the RTL instantiates: the clock gate, the clock mux (A0 is the functional clock) and a buffer
CLOCK_PATH = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_mux2_2": ("A0", "X"), "sg13g2_buf_2": ("A", "X")}
SRAM_PREFIX = "RM_IHPSG13_"
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
             "$dffsre"}
RESET_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
IGNORED = {"$check", "$print", "$assert", "$assume", "$cover"}
# Cells whose output bit i depends on input bit i alone (and on the select of a mux)
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$pos"}


class CheckError(Exception):
    pass


def synthesise(design, top, work):
    files = json.loads(Path(design).read_text())["files"]
    script = [f"read_liberty -lib {lib}" for lib in LIBERTY]
    script += [f"read_slang --top {top} " + " ".join(str(ROOT / name) for name in files),
               f"hierarchy -top {top}", "proc", "flatten", "memory", "opt_clean",
               f"write_json {work / 'design.json'}"]
    (work / "design.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "design.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys failed ({result.returncode}); see {work / 'yosys.log'}")
    return json.loads((work / "design.json").read_text())["modules"][top]


class Netlist:
    def __init__(self, module):
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.names or (self.names[bit].startswith("$") and not name.startswith("$")):
                    self.names[bit] = label
        self.inputs = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.inputs[bit] = name
        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

    def kind(self, cell):
        kind = self.cells[cell]["type"]
        if kind in REGISTERS:
            return "register"
        if kind.startswith(SRAM_PREFIX):
            return "sram"
        if kind in CLOCK_PATH:
            return "cell"
        if kind in IGNORED:
            return "ignored"
        if kind.startswith("$"):
            return "logic"
        raise CheckError(f"cell {cell} of type {kind} is not known to the check")

    def register_name(self, cell, index):
        bit = self.cells[cell]["connections"]["Q"][index]
        return self.names.get(bit, f"{cell}[{index}]")

    def inputs_of(self, cell, index=None):
        """Input bits of a cell, or those behind its output bit index where the cell works bit by bit."""
        connections = self.cells[cell]["connections"]
        directions = self.cells[cell].get("port_directions", {})
        bitwise = index is not None and self.cells[cell]["type"] in BITWISE
        bits = []
        for pin, pin_bits in connections.items():
            if directions.get(pin) == "output":
                continue
            if bitwise and pin != "S" and len(pin_bits) == len(connections["Y"]):
                pin_bits = [pin_bits[index]]
            bits += [bit for bit in pin_bits if not isinstance(bit, str)]
        return bits

    def outputs_of(self, cell, pin, index):
        """Output bits of a logic cell that one of its input bits reaches."""
        connections = self.cells[cell]["connections"]
        if self.cells[cell]["type"] in BITWISE and pin != "S" and len(connections[pin]) == len(connections["Y"]):
            return [connections["Y"][index]] if not isinstance(connections["Y"][index], str) else []
        directions = self.cells[cell].get("port_directions", {})
        return [bit for out, bits in connections.items() if directions.get(out) == "output" for bit in bits
                if not isinstance(bit, str)]

    def cone(self, bits):
        """Registers (cell, bit index) and input ports behind the given bits, through logic and kit cells."""
        sources = set()
        seen = set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                sources.add(("port", self.inputs[bit]))
                continue
            if bit not in self.driver:
                continue
            cell, pin, index = self.driver[bit]
            kind = self.kind(cell)
            if kind == "register":
                sources.add(("register", (cell, index)))
            elif kind == "sram":
                sources.add(("sram", cell))
            elif kind == "cell":
                through, _ = CLOCK_PATH[self.cells[cell]["type"]]
                stack += [b for b in self.cells[cell]["connections"][through] if not isinstance(b, str)]
                if self.cells[cell]["type"] == "sg13g2_mux2_2":
                    stack += [b for b in self.cells[cell]["connections"]["S"] if not isinstance(b, str)]
            elif kind == "logic":
                stack += self.inputs_of(cell, index)
        return sources

    def clock_root(self, cell):
        """The functional clock of a register: an input port or a divider register, through gates and muxes."""
        bits = self.cells[cell]["connections"]["CLK"]
        seen = set()
        while True:
            bit = bits[0]
            if isinstance(bit, str) or bit in seen:
                return "constant"
            seen.add(bit)
            if bit in self.inputs:
                return self.inputs[bit]
            driver, _, index = self.driver[bit]
            kind = self.kind(driver)
            if kind == "register":
                return self.register_name(driver, index)
            if kind == "cell":
                through, _ = CLOCK_PATH[self.cells[driver]["type"]]
                bits = self.cells[driver]["connections"][through]
            elif kind == "logic":
                bits = self.inputs_of(driver)
            else:
                raise CheckError(f"clock of {cell} comes from {driver}")

    def reset_bits(self, cell):
        return [bit for pin in RESET_PINS & set(self.cells[cell]["connections"])
                for bit in self.cells[cell]["connections"][pin]]


def parameter(cell, name):
    value = cell.get("parameters", {}).get(name, "0")
    return int(value, 2) & 1 if isinstance(value, str) else int(value) & 1


class Evaluator:
    """Three-valued value of a net with one reset asserted alone and known register outputs."""

    def __init__(self, netlist, levels, registers):
        self.netlist = netlist
        self.levels = levels          # input port: 0 or 1
        self.registers = registers    # (cell, index): 0 or 1
        self.memo = {}

    def bit(self, bit):
        if isinstance(bit, str):
            return int(bit) if bit in "01" else None
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = None
        value = self.drive(bit)
        self.memo[bit] = value
        return value

    def drive(self, bit):
        netlist = self.netlist
        if bit in netlist.inputs:
            return self.levels.get(netlist.inputs[bit])
        if bit not in netlist.driver:
            return None
        cell, _, index = netlist.driver[bit]
        kind = netlist.kind(cell)
        if kind == "register":
            return self.registers.get((cell, index))
        connections = netlist.cells[cell]["connections"]
        kind = netlist.cells[cell]["type"]
        if kind == "sg13g2_buf_2":
            return self.bit(connections["A"][0])
        if kind == "sg13g2_mux2_2":
            select = self.bit(connections["S"][0])
            return None if select is None else self.bit(connections["A1" if select else "A0"][0])
        values = {pin: [self.bit(b) for b in bits] for pin, bits in connections.items()
                  if netlist.cells[cell].get("port_directions", {}).get(pin) != "output"}
        if kind in BITWISE:
            width = len(connections["Y"])
            pick = {pin: (bits[index] if len(bits) == width else bits[0]) for pin, bits in values.items()}
            a, b = pick.get("A"), pick.get("B")
            if kind == "$not":
                return None if a is None else 1 - a
            if kind == "$pos":
                return a
            if kind == "$and":
                return 0 if 0 in (a, b) else (1 if (a, b) == (1, 1) else None)
            if kind == "$or":
                return 1 if 1 in (a, b) else (0 if (a, b) == (0, 0) else None)
            if kind == "$mux":
                select = pick["S"]
                return None if select is None else (b if select else a)
            return None if None in (a, b) else (a ^ b ^ (kind == "$xnor"))
        if index != 0:
            return None
        a = values.get("A", [])
        b = values.get("B", [])
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not"):
            result = 1 if 1 in a else (0 if a and all(v == 0 for v in a) else None)
            return result if kind != "$logic_not" or result is None else 1 - result
        if kind == "$reduce_and":
            return 0 if 0 in a else (1 if a and all(v == 1 for v in a) else None)
        if kind in ("$logic_and", "$logic_or"):
            left = 1 if 1 in a else (0 if a and all(v == 0 for v in a) else None)
            right = 1 if 1 in b else (0 if b and all(v == 0 for v in b) else None)
            if kind == "$logic_and":
                return 0 if 0 in (left, right) else (1 if (left, right) == (1, 1) else None)
            return 1 if 1 in (left, right) else (0 if (left, right) == (0, 0) else None)
        return None


def reset_active(netlist, cell, evaluator):
    """Whether a register's asynchronous reset or load is active."""
    connections = netlist.cells[cell]["connections"]
    kind = netlist.cells[cell]["type"]
    if kind in ("$aldff", "$aldffe"):
        return any(evaluator.bit(b) == parameter(netlist.cells[cell], "ALOAD_POLARITY") for b in connections["ALOAD"])
    if kind in ("$adff", "$adffe"):
        return any(evaluator.bit(b) == parameter(netlist.cells[cell], "ARST_POLARITY") for b in connections["ARST"])
    return False


def reset_value(netlist, cell, index, evaluator):
    connections = netlist.cells[cell]["connections"]
    if "AD" in connections:
        return evaluator.bit(connections["AD"][index])
    value = netlist.cells[cell].get("parameters", {}).get("ARST_VALUE", "")
    return int(value[::-1][index]) if isinstance(value, str) and len(value) > index else None


def classify(netlist, reset, held):
    """Registers that the reset, asserted alone, clears asynchronously, and all that it clears by any route."""
    registers = [cell for cell in netlist.cells if netlist.kind(cell) == "register"]
    levels = dict(held)
    levels[reset] = 0

    def settle(known):
        cleared = set()
        while True:
            evaluator = Evaluator(netlist, levels, known)
            added = [cell for cell in registers if cell not in cleared and reset_active(netlist, cell, evaluator)]
            if not added:
                return cleared
            for cell in added:
                cleared.add(cell)
                for index in range(len(netlist.cells[cell]["connections"]["Q"])):
                    known[(cell, index)] = reset_value(netlist, cell, index, evaluator)

    asynchronous = settle({})

    # Two-stage synchronizers of the reset as data: their output follows the pin two edges later
    data_from_reset = {cell for cell in registers
                       if netlist.cone(netlist.cells[cell]["connections"]["D"]) == {("port", reset)}}
    synchronizers = set(data_from_reset)
    for cell in registers:
        sources = netlist.cone(netlist.cells[cell]["connections"]["D"])
        if len(sources) == 1 and all(kind == "register" and source[0] in data_from_reset for kind, source in sources):
            synchronizers.add(cell)
    known = {(cell, 0): 0 for cell in synchronizers}
    cleared = settle(known)
    return registers, asynchronous, cleared | asynchronous


def writes(netlist, cell, pin):
    """Whether an SRAM pin belongs to a port that can write, one whose write enable is not tied low."""
    port = pin.split("_")[0] + "_"
    if "BIST" in pin:
        port += "BIST_"
    enable = netlist.cells[cell]["connections"].get(port + "WEN", [])
    return not enable or any(bit != "0" for bit in enable)


def reach(netlist, cell, index):
    """Register and SRAM pins that one register bit reaches through logic, by their data and enable pins."""
    start = netlist.cells[cell]["connections"]["Q"][index]
    registers = set()
    srams = set()
    seen = set()
    stack = [start]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load, pin, load_index in netlist.loads.get(bit, []):
            kind = netlist.kind(load)
            if kind == "register":
                if pin not in RESET_PINS and pin != "CLK":
                    registers.add((load, load_index))
            elif kind == "sram":
                if writes(netlist, load, pin):
                    srams.add(f"{load}.{pin}")
            elif kind == "cell":
                if netlist.cells[load]["type"] == "sg13g2_buf_2":
                    stack += netlist.cells[load]["connections"]["X"]
            elif kind == "logic":
                stack += netlist.outputs_of(load, pin, load_index)
    return registers, srams


def check(netlist, reset, levels):
    registers, asynchronous, cleared = classify(netlist, reset, levels)
    if not asynchronous:
        raise CheckError(f"no register is cleared asynchronously by {reset}; the reset or the netlist is not the one "
                         "expected")
    clocks = {cell: netlist.clock_root(cell) for cell in registers}
    problems = []
    sources = 0
    for cell in sorted(asynchronous):
        for index in range(len(netlist.cells[cell]["connections"]["Q"])):
            sources += 1
            name = netlist.register_name(cell, index)
            targets, srams = reach(netlist, cell, index)
            kept = sorted({netlist.register_name(target, bit) for target, bit in targets
                           if target not in cleared and clocks[target] != clocks[cell]})
            if len(kept) > 1:
                problems.append(f"{name} ({clocks[cell]}) reaches {len(kept)} registers that {reset} keeps: "
                                + ", ".join(kept[:4]))
            for pin in sorted(srams):
                problems.append(f"{name} ({clocks[cell]}) reaches SRAM pin {pin} through logic")
    return sources, len(asynchronous), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "designs" / "rtr_top.json"))
    parser.add_argument("--top", default="rtr_top")
    parser.add_argument("--reset", default="rst_cfg_n")
    parser.add_argument("--others", nargs="*", default=["rst_core_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"],
                        help="the other resets, held released")
    parser.add_argument("--low", nargs="*", default=["scan_mode", "scan_en"], help="inputs held low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        with tempfile.TemporaryDirectory(dir=out) as work:
            netlist = Netlist(synthesise(args.design, args.top, Path(work)))
        levels = {name: 1 for name in args.others} | {name: 0 for name in args.low}
        sources, cells, problems = check(netlist, args.reset, levels)
    except CheckError as error:
        print(f"reset_domains: FAIL: {error}")
        return 1
    report = {"reset": args.reset, "source_bits": sources, "source_cells": cells, "problems": problems}
    (out / "reset_domains.json").write_text(json.dumps(report, indent=1) + "\n")
    for problem in problems:
        print(f"reset_domains: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"reset_domains: {verdict}: {sources} register bits that {args.reset} clears asynchronously, "
          f"{len(problems)} reach state that it keeps other than through one register")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
