#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

from flat_timing import VARIANTS
from spare_table import is_spare

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_VERILOG = KIT / "sg13g2_sram" / "verilog"
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]
THREADS = 4

PORT_CHAINS = 3                  # clk_core, rx_clk, clk_cfg
TOP_CHAINS = [12, 13]            # the top's own clk_core and clk_cfg logic
PARTITIONS = 4

# Yosys leaves out cells whose Liberty function is a state table, which the kit's clock gates are
CLOCK_GATE_MODELS = """\
// Written by scripts/scan_shift.py
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_q;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_q = GATE | SCE;
  assign GCLK = CLK & enable_q;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable_q;
  always @(CLK or GATE)
    if (!CLK)
      enable_q = GATE;
  assign GCLK = CLK & enable_q;
endmodule
"""

VERILATOR_WAIVERS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                     "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH"]


class CheckError(Exception):
    pass


def results(level):
    return ROOT / "build" / level / "results" / "ihp-sg13g2" / level / VARIANTS[level]


# A tool that times out is stopped with everything it started, such as the compilers under make
def run(command, log, timeout, cwd=None):
    started = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if code != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {code}, see {log}")
    return time.monotonic() - started


# NETLISTS

def netlist_file(path, work, timeout=600):
    """A Verilog netlist as given, or written by OpenROAD from a database into the work folder."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    if path.suffix != ".odb":
        return path
    written = work / f"{path.parent.parent.name}_{path.stem}.v"
    script = work / f"{written.stem}.tcl"
    script.write_text(f"# Written by scripts/scan_shift.py\n"
                      f"read_db {{{path}}}\n"
                      f"set physical {{}}\n"
                      f"foreach lib [[ord::get_db] getLibs] {{\n"
                      f"  foreach master [$lib getMasters] {{\n"
                      f"    if {{[$master isFiller] || [$master getType] eq \"CORE_ANTENNACELL\"}} {{\n"
                      f"      lappend physical [$master getName]\n"
                      f"    }}\n"
                      f"  }}\n"
                      f"}}\n"
                      f"write_verilog -remove_cells $physical {{{written}}}\n")
    run(["openroad", "-no_init", "-threads", str(THREADS), "-exit", str(script)],
        work / f"{written.stem}.log", timeout)
    return written


def read_modules(path):
    """Each module of a netlist: its ports in order and the count of each cell type."""
    modules = {}
    current = None
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    port = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+?);")
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            name = re.match(r"module\s+(\\\S+|\w+)", stripped).group(1)
            current = {"ports": [], "cells": {}, "flops": set(), "spare_flops": set()}
            modules[name] = current
            continue
        if current is None:
            continue
        if stripped.startswith("endmodule"):
            current = None
            continue
        match = port.match(line)
        if match:
            width = 1 if match.group(2) is None else abs(int(match.group(3)) - int(match.group(4))) + 1
            for name in match.group(5).split(","):
                current["ports"].append((match.group(1), width, name.strip()))
            continue
        match = cell.match(line)
        if match and match.group(1) not in ("wire", "assign", "reg", "module"):
            current["cells"][match.group(1)] = current["cells"].get(match.group(1), 0) + 1
            if re.match(r"sg13g2_s?df", match.group(1)):
                instance = match.group(2).lstrip("\\")
                current["spare_flops" if is_spare(instance) else "flops"].add(instance)
    return modules


# Spare flops stand on no chain, every input tied low, so they are left out of the count by name
def flop_count(module):
    flops = sum(count for name, count in module["cells"].items() if re.match(r"sg13g2_s?df", name))
    return flops - len(module["spare_flops"])


# FLOPS LEFT OFF THE CHAINS
# The top's clk_cfg divider is clocked at the core root, ahead of every tree, and the flow leaves it a plain flop
# off the chains (flow/rtr_top/scan_flops.tcl). Each such flop must be in the netlist and on no chain.
OFF_CHAIN = {"rtr_top": ["u_cfg_div.divider$_DFF_P_"]}


def unknown_flops(chains, module):
    """Names of the chain file that are no flop of the netlist, as a stale chain file gives."""
    names = [re.sub(r"\\(.)", r"\1", name) for chain in chains.values() for name in chain["flops"]]
    return [name for name in names if name not in module["flops"]]


# CHAIN FILES

def read_chains(path):
    """Chains of the flow's chain file, as {index: (clock, length)}."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+)", line.strip())
        if header:
            current = int(header.group(1))
            if current in chains:
                raise CheckError(f"{path.name}:{number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "listed": int(header.group(3)), "flops": []}
            continue
        if line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current]["flops"].append(line.strip())
            continue
        raise CheckError(f"{path.name}:{number}: line not understood: {line.strip()}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["listed"]:
            raise CheckError(f"{path.name}: chain {index} says {chain['listed']} flops and names "
                             f"{len(chain['flops'])}")
    return chains


def expected_chains(level, chain_file, port_chain_file):
    """The length each scan_out bit should show, and where the figure comes from."""
    if level == "rtr_port":
        chains = read_chains(chain_file)
        tables = {"rtr_port": chains}
        wanted = range(PORT_CHAINS)
        lengths = {index: chains[index]["listed"] for index in wanted if index in chains}
    else:
        port = read_chains(port_chain_file)
        top = read_chains(chain_file)
        tables = {"rtr_port": port, "rtr_top": top}
        wanted = range(PARTITIONS * PORT_CHAINS + len(TOP_CHAINS))
        lengths = {}
        for partition in range(PARTITIONS):
            for index in range(PORT_CHAINS):
                if index in port:
                    lengths[PORT_CHAINS * partition + index] = port[index]["listed"]
        for index in TOP_CHAINS:
            if index in top:
                lengths[index] = top[index]["listed"]
    missing = [index for index in wanted if index not in lengths]
    if missing:
        raise CheckError(f"chain files list no chain {', '.join(map(str, missing))}")
    empty = [index for index, length in lengths.items() if length == 0]
    if empty:
        raise CheckError(f"chain {', '.join(map(str, empty))} holds no flop")
    return lengths, tables


# CELL MODELS

def verilator_cells(work, timeout=600):
    """Cell models for two-state simulation: functions from Liberty, clock gates written here."""
    liberty_models = work / "cells_liberty.v"
    if not liberty_models.is_file() or liberty_models.stat().st_mtime < STDCELL_LIBERTY.stat().st_mtime:
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {STDCELL_LIBERTY}; "
             f"write_verilog -noattr {liberty_models}"], work / "cells_liberty.log", timeout)
    gates = work / "cells_clock_gate.v"
    gates.write_text(CLOCK_GATE_MODELS)
    srams = [SRAM_VERILOG / f"{name}.v" for name in SRAMS]
    srams.append(SRAM_VERILOG / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for path in srams:
        if not path.is_file():
            raise CheckError(f"no SRAM model {path}")
    return [liberty_models, gates] + srams


# HARNESS

def harness(level, ports, chains, cycles):
    lines = ["// Written by scripts/scan_shift.py", "`timescale 1ns/1ps", "module scan_bench;",
             f"  logic [{chains - 1}:0] pattern [{cycles}];",
             "  logic scan_clk = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in = '0;",
             f"  wire [{chains - 1}:0] scan_out;", ""]
    connections = []
    for direction, width, name in ports:
        if name in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input" and re.search(r"rst\w*_n\d*$", name):
            connections.append(f".{name}({width}'b{'1' * width})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    if not any(item.startswith(".scan_out(") for item in connections):
        raise CheckError(f"{level} has no scan_out port")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines += ["  );", "",
              "  // Inputs change at the falling edge, and scan_out is read just before it",
              "  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #20;",
              "      $display(\"OUT %b\", scan_out);",
              "      scan_in = pattern[cycle];",
              "      scan_clk = 1'b0;",
              "      #20;",
              "      scan_clk = 1'b1;",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def shift_length(pattern, observed, longest):
    """The delay at which observed repeats pattern to the end, or None."""
    cycles = len(pattern)
    for delay in range(0, longest + 1):
        if all(observed[cycle] == pattern[cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rtr_port", "rtr_top"], default="rtr_port")
    parser.add_argument("--netlist", help="Verilog netlist or .odb with scan stitched (default: 6_final.v)")
    parser.add_argument("--chains", help="the level's chain file (default: scan_chains.txt beside it)")
    parser.add_argument("--port-netlist", help="at the top: the partition's netlist or .odb")
    parser.add_argument("--port-chains", help="at the top: the partition's chain file")
    parser.add_argument("--work", help="build folder for the harness and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for each tool run")
    args = parser.parse_args()

    level_results = results(args.level)
    port_results = results("rtr_port")
    netlist = Path(args.netlist or level_results / "6_final.v").absolute()
    chain_file = Path(args.chains or level_results / "scan_chains.txt").absolute()
    port_netlist = Path(args.port_netlist or port_results / "6_final.v").absolute()
    port_chain_file = Path(args.port_chains or port_results / "scan_chains.txt").absolute()
    work = Path(args.work or ROOT / "build" / "checks_sim" / f"scan_{args.level}").absolute()
    work.mkdir(parents=True, exist_ok=True)

    print(f"netlist {netlist}")
    print(f"chains {chain_file}")
    if args.level == "rtr_top":
        print(f"partition netlist {port_netlist}")
        print(f"partition chains {port_chain_file}")

    problems = []
    try:
        problems = check(args, netlist, chain_file, port_netlist, port_chain_file, work)
    except CheckError as error:
        problems = [str(error)]
    except Exception as error:
        problems = [f"crash: {type(error).__name__}: {error}"]

    for problem in problems:
        print(f"error: {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


def check(args, netlist, chain_file, port_netlist, port_chain_file, work):
    problems = []
    lengths, tables = expected_chains(args.level, chain_file, port_chain_file)
    chains = len(lengths)

    # NETLISTS AND FLOP COUNTS
    sources = [netlist_file(netlist, work, args.timeout)]
    if args.level == "rtr_top":
        sources.append(netlist_file(port_netlist, work, args.timeout))
    modules = {}
    for source in sources:
        modules.update(read_modules(source))
    if args.level not in modules:
        raise CheckError(f"no module {args.level} in {sources[0]}")
    if args.level == "rtr_top":
        if "rtr_port" not in modules:
            raise CheckError(f"no module rtr_port in {sources[1]}")
        flops = {"rtr_top": flop_count(modules["rtr_top"]), "rtr_port": flop_count(modules["rtr_port"])}
        chained = {"rtr_top": sum(lengths[index] for index in TOP_CHAINS),
                   "rtr_port": sum(lengths[index] for index in range(PORT_CHAINS))}
    else:
        flops = {"rtr_port": flop_count(modules["rtr_port"])}
        chained = {"rtr_port": sum(lengths.values())}
    off_chain = sum(flops[name] - chained[name] for name in flops)
    for name in flops:
        print(f"{name}: {len(modules[name]['spare_flops'])} spare flops (spare_*) left out of the flops to chain")
    print(f"FIGURE scan_flops_off_chain {off_chain}")
    for name in flops:
        for flop in OFF_CHAIN.get(name, []):
            if flop not in modules[name]["flops"]:
                problems.append(f"{name}: {flop}, left off the chains by the flow, is no flop of the netlist")
            elif any(flop in chain["flops"] for chain in tables[name].values()):
                problems.append(f"{name}: {flop} is on a chain, though the flow leaves it off")
            else:
                flops[name] -= 1
        if flops[name] != chained[name]:
            problems.append(f"{name} has {flops[name]} flops and its chains list {chained[name]}")
        listed_spares = [flop for chain in tables[name].values() for flop in chain["flops"]
                         if is_spare(re.sub(r"\\(.)", r"\1", flop))]
        if listed_spares:
            problems.append(f"the chain file of {name} lists {len(listed_spares)} spare flops, first {listed_spares[0]}")
        strangers = unknown_flops(tables[name], modules[name])
        if strangers:
            problems.append(f"the chain file of {name} names {len(strangers)} flops that its netlist lacks, "
                            f"first {strangers[0]}")

    # PATTERN
    longest = max(lengths.values())
    cycles = longest + max(longest, 256) + 8
    generator = random.Random(args.seed)
    pattern = [[generator.randrange(2) for _ in range(chains)] for _ in range(cycles)]
    with open(work / "pattern.mem", "w") as stream:
        for bits in pattern:
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # BUILD AND SHIFT
    bench = work / "scan_bench.sv"
    bench.write_text(harness(args.level, modules[args.level]["ports"], chains, cycles))
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "scan_bench",
               "--Mdir", str(work / "obj"), "-o", "scan_bench", "-CFLAGS", "-O1"] + VERILATOR_WAIVERS
    command += [str(bench)] + [str(source) for source in sources] + [str(path) for path in verilator_cells(work)]
    seconds = run(command, work / "build.log", args.timeout)
    print(f"built in {seconds:.0f} s")
    seconds = run([str(work / "obj" / "scan_bench")], work / "shift.log", args.timeout, cwd=work)
    print(f"shifted {cycles} cycles in {seconds:.1f} s")

    observed = [[] for _ in range(chains)]
    done = False
    for line in (work / "shift.log").read_text().splitlines():
        if line.startswith("OUT "):
            bits = line.split()[1]
            if len(bits) != chains:
                raise CheckError(f"scan_out line not understood: {line}")
            for index in range(chains):
                observed[index].append(bits[chains - 1 - index])
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(observed[0]) != cycles:
        raise CheckError(f"the shift ended after {len(observed[0])} of {cycles} cycles, see {work / 'shift.log'}")

    # COMPARE
    failed = 0
    for index in sorted(lengths):
        sent = [str(bits[index]) for bits in pattern]
        measured = shift_length(sent, observed[index], longest + 8)
        print(f"FIGURE scan_chain_{index}_length {measured if measured is not None else -1}")
        if measured == lengths[index]:
            continue
        failed += 1
        if measured is None:
            inverted = shift_length([str(1 - int(bit)) for bit in sent], observed[index], longest + 8)
            if inverted is not None:
                problems.append(f"chain {index} inverts the pattern after {inverted} cycles")
            else:
                expected = lengths[index]
                first = next((cycle for cycle in range(expected, cycles)
                              if observed[index][cycle] != sent[cycle - expected]), None)
                problems.append(f"chain {index} does not return the pattern, first wrong bit at cycle {first} "
                                f"for a length of {expected}")
        else:
            problems.append(f"chain {index} is {measured} flops long, the chain file lists {lengths[index]}")
    print(f"FIGURE scan_chains {chains}")
    print(f"FIGURE scan_flops {sum(lengths.values())}")
    print(f"FIGURE scan_failed_chains {failed}")
    return problems


if __name__ == "__main__":
    sys.exit(main())
