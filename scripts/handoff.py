#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import CannotRun, liberty_files  # noqa: E402
from standalone_sdc import TOLERANCE_NS, helpers, judge, start_checks, start_originals  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]

# Extraction corners of the kit, as sign-off names its parasitics, and what each corner's Liberty view must state
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}
NOMINAL = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

SESSIONS = 4
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


class HandoffError(Exception):
    pass


# SIGN-OFF CONFIGURATIONS
# The hand-off takes its databases, views and constraints from the files that sign-off reads, so that what leaves
# is what was judged

def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise HandoffError(f"{path}: {error}")


def expand(value, variables):
    def replace(match):
        name = match.group(1)
        if name not in variables:
            raise HandoffError(f"${name} is neither in [vars] nor in the environment")
        return variables[name]
    return re.sub(r"\$(\w+)", replace, value)


def read_level(root, config):
    """Name, database, GDS, modes with their SDC files and macros of one sign-off configuration."""
    data = read_toml(config)
    name = data.get("name", config.stem)
    variables = dict(os.environ)
    variables.update({key: str(value) for key, value in data.get("vars", {}).items()})
    files = data.get("files", {})
    if "odb" not in files or "gds" not in files:
        raise HandoffError(f"{config}: [files] names no odb or no gds")
    level = {
        "name": name,
        "config": config,
        "odb": root / expand(files["odb"], variables),
        "gds": root / expand(files["gds"], variables),
        "modes": {},
        "macros": {},
    }
    for mode in data.get("mode", []):
        level["modes"][mode["name"]] = [root / expand(sdc, variables) for sdc in mode.get("sdc", [])]
    if not level["modes"]:
        raise HandoffError(f"{config}: no [[mode]]")
    for macro in data.get("macro", []):
        entry = {"lef": None, "gds": None, "lib": {}}
        for key in ("lef", "gds"):
            if key in macro:
                entry[key] = root / expand(macro[key], variables)
        for role, path in macro.get("lib", {}).items():
            entry["lib"][role] = root / expand(path, variables)
        level["macros"][macro["name"]] = entry
    return level


def clock_ports(sdc_files):
    """Ports on which the SDC files create clocks."""
    ports = set()
    for path in sdc_files:
        for line in path.read_text().splitlines():
            if line.strip().startswith("create_clock"):
                ports.update(re.findall(r"get_ports\s+\{?([\w$]+)", line))
    return {re.sub(r"\$\w+$", "", port) for port in ports}


def generated_clock_cells(sdc_files):
    """Cell patterns whose output pin carries a generated clock, by clock name."""
    cells = {}
    for path in sdc_files:
        for line in path.read_text().splitlines():
            if line.strip().startswith("create_generated_clock") and "get_cells" in line:
                name = re.search(r"-name\s+(\S+)", line)
                pattern = re.search(r"get_cells\s+(?:-hierarchical\s+)?\{?([^\s\]}]+)", line)
                if name and pattern:
                    cells[name.group(1)] = pattern.group(1)
    return cells


# INPUT CHECKS

def older(path, reference):
    return path.stat().st_mtime < reference.stat().st_mtime


def check_file(path, what, faults, database=None):
    if path is None or not path.is_file():
        faults.append(f"{what}: no file {path}")
        return False
    if path.stat().st_size == 0:
        faults.append(f"{what}: {path} is empty")
        return False
    if database is not None and database.is_file() and older(path, database):
        faults.append(f"{what}: {path} is older than its database {database}")
        return False
    return True


def liberty_timing(path):
    """The library's cell names, its nominal voltage and temperature, and the related pins of its timing groups."""
    text = path.read_text()
    cells = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.]+)", text)
    related = set(re.findall(r"\brelated_pin\s*:\s*\"?(\w+)\"?", text))
    return cells, voltage and float(voltage.group(1)), temperature and float(temperature.group(1)), related


def check_liberty(path, corner, block, mode_clocks, faults, database):
    what = f"{block} Liberty view at {corner}"
    if not check_file(path, what, faults, database):
        return
    cells, voltage, temperature, related = liberty_timing(path)
    if block not in cells:
        faults.append(f"{what}: {path} has no cell {block}")
    if (voltage, temperature) != NOMINAL[corner]:
        faults.append(f"{what}: {path} is characterized at {voltage} V and {temperature} C, not the corner's "
                      f"{NOMINAL[corner][0]} V and {NOMINAL[corner][1]} C")
    for mode, clocks in sorted(mode_clocks.items()):
        if not related & clocks:
            faults.append(f"{what}: {path} has no {mode} arcs (no timing group related to "
                          f"{' or '.join(sorted(clocks))})")


def spef_design(path):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            if line.startswith("*DESIGN"):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    return None


def extracted_database(signoff_folder):
    """The database that sign-off's export read, from the script it left in its layout folder."""
    script = signoff_folder / "layout" / "export.tcl"
    if not script.is_file():
        return None
    match = re.search(r'set ::so::odb "([^"]*)"', script.read_text())
    return Path(match.group(1)) if match else None


def check_parasitics(level, signoff, faults):
    folder = signoff / level["name"]
    read = extracted_database(folder)
    if read is None:
        faults.append(f"{level['name']} parasitics: {folder / 'layout' / 'export.tcl'} does not name the database "
                      f"that sign-off extracted; run signoff on the final database")
    elif read.resolve() != level["odb"].resolve():
        faults.append(f"{level['name']} parasitics: sign-off extracted {read}, not the final database {level['odb']}")
    found = {}
    for corner, name in CORNERS.items():
        path = folder / "parasitics" / f"{name}.spef"
        if not check_file(path, f"{level['name']} parasitics at {name}", faults, level["odb"]):
            continue
        design = spef_design(path)
        if design != level["name"]:
            faults.append(f"{level['name']} parasitics at {name}: {path} is of design {design}")
            continue
        found[corner] = path
    return found


def check_inputs(block, top, signoff):
    """Faults of the inputs, and each level's parasitics and chain list by corner and by index."""
    faults = []
    found = {}
    for level in (block, top):
        check_file(level["odb"], f"{level['name']} database", faults)
        check_file(level["gds"], f"{level['name']} GDS", faults, level["odb"])
        for mode, files in level["modes"].items():
            for path in files:
                check_file(path, f"{level['name']} {mode} SDC", faults)
        chains = {}
        if check_file(level["odb"].parent / "scan_chains.txt", f"{level['name']} scan chain list", faults):
            try:
                chains = read_chain_list(level["odb"].parent / "scan_chains.txt")
            except HandoffError as error:
                faults.append(str(error))
        found[level["name"]] = {"parasitics": check_parasitics(level, signoff, faults), "chains": chains}

    views = top["macros"].get(block["name"])
    if views is None:
        faults.append(f"{top['config']}: no [[macro]] {block['name']}")
        return faults, found
    check_file(views["lef"], f"{block['name']} LEF", faults, block["odb"])
    if views["gds"] is None or views["gds"].resolve() != block["gds"].resolve():
        faults.append(f"{block['name']} GDS: the top reads {views['gds']}, the partition's sign-off {block['gds']}")
    mode_clocks = {}
    for mode, files in block["modes"].items():
        if all(path.is_file() for path in files):
            mode_clocks[mode] = clock_ports(files)
            if not mode_clocks[mode]:
                faults.append(f"{block['name']} {mode} SDC creates no clock on a port")
    for corner, role in ROLES.items():
        path = views["lib"].get(role, views["lib"].get(CORNERS[corner]))
        check_liberty(path, corner, block["name"], mode_clocks, faults, block["odb"])

    if block["odb"].is_file() and top["odb"].is_file() and older(top["odb"], block["odb"]):
        faults.append(f"{top['name']} database {top['odb']} is older than the partition's {block['odb']}")
    return faults, found


# INTEGRATION GUIDE
# The guide goes with the views, and every figure in it names the run it comes from. A guide that names another run
# than the one packed would give the chip lead figures of other databases, so the hand-off stops on it.
GUIDE = Path("doc/integration.rst")
GENERATED_RUN = re.compile(r"^\.\. generated by scripts/integration_tables\.py from run (\S+); do not edit")
RUNS_PARAGRAPH = "Each figure names its run"


def named_runs(text, records):
    """{run: [line numbers]} for the runs that some lines name: in a generated block's header, in a make command's
    RUN=, and as a literal or a runs/ path that is the name of a run record."""
    named = {}
    for number, line in enumerate(text.splitlines(), start=1):
        names = GENERATED_RUN.findall(line) + re.findall(r"\bRUN=([\w.]+)", line)
        names += [name for name in re.findall(r"``([\w.]+)``", line) + re.findall(r"\bruns/([\w.]+)", line)
                  if name in records]
        for name in names:
            named.setdefault(name, []).append(number)
    return named


def check_guide(path, packed, root):
    """Faults of the integration guide against the runs that the hand-off packs."""
    if not path.is_file():
        return [f"integration guide: no file {path}"]
    text = path.read_text()
    records = {record.stem for record in (root / "runs").glob("*.rst")}
    faults = []
    if not any(GENERATED_RUN.match(line) for line in text.splitlines()):
        faults.append(f"{path} has no table generated from a run (make doc-integration RUN=...)")
    paragraphs = [block for block in re.split(r"\n\s*\n", text) if RUNS_PARAGRAPH in " ".join(block.split())]
    if len(paragraphs) != 1:
        faults.append(f"{path} has {len(paragraphs)} paragraphs that say '{RUNS_PARAGRAPH}', not one")
    elif not named_runs(paragraphs[0], records):
        faults.append(f"{path}: the paragraph '{RUNS_PARAGRAPH}' names no run record")
    for name, lines in sorted(named_runs(text, records).items()):
        if name not in packed:
            faults.append(f"{path} names run {name} (line {', '.join(map(str, lines))}), and the hand-off packs "
                          f"{' '.join(packed) if packed else 'no named run (make handoff RUN=...)'}")
    return faults


# TOOL RUNS

def run(command, log, timeout):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise HandoffError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if code != 0:
        raise HandoffError(f"{Path(command[0]).name} exited with {code}, see {log}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR|Traceback)", line)]
    if errors:
        raise HandoffError(f"{Path(command[0]).name}: {errors[0].strip()} (log {log})")


# NETLISTS
# Cells with no signal pin (fill) are left out of both netlists, as in sign-off's own export for LVS

NETLIST_TCL = """\
read_db {{{odb}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
    }}
    if {{!$signals}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog {options} -remove_cells $physical {{{netlist}}}
puts "NETLIST WRITTEN"
"""


def write_netlist(odb, netlist, powered, work, timeout):
    script = work / f"{netlist.name}.tcl"
    script.write_text(NETLIST_TCL.format(odb=odb.resolve(), netlist=netlist.resolve(),
                                         options="-include_pwr_gnd" if powered else ""))
    log = work / f"{netlist.name}.log"
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log, timeout)
    if "NETLIST WRITTEN" not in log.read_text() or not netlist.is_file():
        raise HandoffError(f"openroad wrote no {netlist}, see {log}")
    text = netlist.read_text()
    module = re.search(r"^module\s+(\S+)", text, flags=re.MULTILINE)
    if not module:
        raise HandoffError(f"{netlist} holds no module")
    if powered and not re.search(r"\binout\s+VDD\b", text):
        raise HandoffError(f"{netlist} has no VDD port, though written with power pins")
    return module.group(1)


# DATABASE QUERY
# Runs inside openroad -python. Each scan chain is traced from its scan_in port through repeaters to a scan flop's
# SCD pin, on from that flop's Q, and so on to a scan_out port. A chain may enter a hardened block's scan_in pin, in
# which case it goes on from the block's scan_out pin of the same index.

def query(odb, generated, answer):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {{{odb}}}")
    block = design.getBlock()

    def signal_pins(inst, direction):
        return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")
                and iterm.getIoType() == direction and iterm.getNet() is not None]

    def is_repeater(inst):
        master = inst.getMaster().getName()
        return (master.startswith(REPEATERS) and len(signal_pins(inst, "INPUT")) == 1
                and len(signal_pins(inst, "OUTPUT")) == 1)

    def scan_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                    found.append(("port", bterm.getName(), None))
            for iterm in current.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if inst.getMaster().isBlock():
                    if pin.startswith("scan_in["):
                        found.append(("block", inst.getName(), pin))
                elif inst.getMaster().getName().startswith("sg13g2_sdf"):
                    if pin == "SCD":
                        found.append(("flop", inst.getName(), None))
                elif is_repeater(inst):
                    pending.append(signal_pins(inst, "OUTPUT")[0].getNet())
        # A flop's Q also drives its functional loads, among them output ports and block pins
        flops = [item for item in found if item[0] == "flop"]
        return flops if flops else found

    def clock_root(iterm):
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return ""
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            driver = next((pin for pin in net.getITerms() if pin.getIoType() == "OUTPUT"), None)
            if driver is None:
                return ""
            inst = driver.getInst()
            for clock, pattern in generated.items():
                if fnmatch.fnmatchcase(inst.getName(), pattern):
                    return clock
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_mux2"):
                net = inst.findITerm("A0").getNet()
            elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                net = inst.findITerm("CLK").getNet()
            elif master.startswith(REPEATERS):
                net = signal_pins(inst, "INPUT")[0].getNet()
            else:
                return ""
        return ""

    chains = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        steps = []
        visited = set()
        fault = None
        net = bterm.getNet()
        while fault is None:
            loads = scan_loads(net) if net is not None else []
            if len(loads) != 1:
                fault = f"{'no' if not loads else len(loads)} scan loads after {steps[-1] if steps else bterm.getName()}"
                break
            kind, name, pin = loads[0]
            if kind == "port":
                steps.append({"port": name})
                break
            if name in visited:
                fault = f"the chain comes back to {name}"
                break
            visited.add(name)
            inst = block.findInst(name)
            if kind == "flop":
                steps.append({"flop": name, "clock": clock_root(inst.findITerm("CLK"))})
                net = inst.findITerm("Q").getNet()
            else:
                index = pin[len("scan_in"):]
                out = inst.findITerm(f"scan_out{index}")
                steps.append({"block": name, "master": inst.getMaster().getName(), "index": int(index.strip("[]")),
                              "clocks": {term.getMTerm().getName(): clock_root(term) for term in inst.getITerms()
                                         if term.getIoType() == "INPUT" and term.getNet() is not None}})
                net = out.getNet() if out is not None else None
        chains[match.group(1)] = {"steps": steps, "fault": fault}

    masters = sorted({inst.getMaster().getName() for inst in block.getInsts()})
    Path(answer).write_text(json.dumps({"design": block.getName(), "chains": chains, "masters": masters}))


def query_database(odb, generated, work, name, timeout):
    answer = work / f"{name}_query.json"
    answer.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python", str(Path(__file__).resolve()),
               "--query", str(odb.resolve()), "--generated", json.dumps(generated), "--answer", str(answer)]
    run(command, work / f"{name}_query.log", timeout)
    if not answer.is_file():
        raise HandoffError(f"openroad gave no answer for {odb}, see {work / f'{name}_query.log'}")
    return json.loads(answer.read_text())


# SCAN CHAINS

def read_chain_list(path):
    """The flow's chain list as {index: {clock, length, flops}}."""
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+)", line.strip())
        if header:
            current = int(header.group(1))
            if current in chains:
                raise HandoffError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current]["flops"].append(line.strip())
        else:
            raise HandoffError(f"{path}:{number}: line not understood: {line.strip()}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise HandoffError(f"{path}: chain {index} says {chain['length']} flops and names {len(chain['flops'])}")
    return chains


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def chain_rows(level, listed, traced, block_rows, faults):
    """One row per chain of the level: its clock, length, ports, first and last flop, and the fields that the
    flow's list does not hold and the database query gave."""
    rows = []
    for key in sorted(traced, key=int):
        index = int(key)
        where = f"{level} chain {index}"
        trace = traced[key]
        if trace["fault"]:
            faults.append(f"{where}: {trace['fault']}")
            continue
        steps = trace["steps"]
        scan_out = steps[-1].get("port")
        if scan_out != f"scan_out[{index}]":
            faults.append(f"{where}: scan_in[{index}] reaches {scan_out}")
            continue
        flops = [step["flop"] for step in steps if "flop" in step]
        blocks = [step for step in steps if "block" in step]
        entry = listed.get(index)
        if entry is None:
            faults.append(f"{where}: scan_in[{index}] leads to scan_out but the flow's list has no chain {index}")
            continue
        if blocks:
            if flops or len(blocks) != 1:
                faults.append(f"{where}: passes {len(blocks)} partitions and {len(flops)} of the level's own flops")
                continue
            step = blocks[0]
            inner = block_rows.get((step["master"], step["index"]))
            if inner is None:
                faults.append(f"{where}: enters {step['block']} at scan_in[{step['index']}], which no chain of "
                              f"{step['master']} starts from")
                continue
            clock = step["clocks"].get(inner["clock"], "")
            if not clock:
                faults.append(f"{where}: no clock port reaches {step['block']}/{inner['clock']}")
                continue
            if entry["length"] != 0:
                faults.append(f"{where}: the flow lists {entry['length']} flops of its own in a chain that passes "
                              f"{step['block']}")
            rows.append({"chain": index, "clock": clock, "length": inner["length"], "scan_in": f"scan_in[{index}]",
                         "scan_out": scan_out, "first": f"{step['block']}/{inner['first']}",
                         "last": f"{step['block']}/{inner['last']}", "derived": "ports,clock,length,first,last"})
            continue
        if flops != entry["flops"]:
            parted = next((position for position, (found, written) in enumerate(zip(flops, entry["flops"]))
                           if found != written), min(len(flops), len(entry["flops"])))
            faults.append(f"{where}: the database chains {len(flops)} flops, the flow's list {entry['length']}; "
                          f"they part at position {parted}")
            continue
        roots = {step["clock"] for step in steps if "flop" in step}
        if roots != {entry["clock"]}:
            faults.append(f"{where}: the list says clock {entry['clock']}, the flops are clocked from "
                          f"{', '.join(sorted(roots)) or 'no port'}")
            continue
        if not flops:
            faults.append(f"{where}: holds no flop")
            continue
        rows.append({"chain": index, "clock": entry["clock"], "length": len(flops), "scan_in": f"scan_in[{index}]",
                     "scan_out": scan_out, "first": plain(flops[0]), "last": plain(flops[-1]), "derived": "ports"})
    for index in sorted(set(listed) - {int(key) for key in traced}):
        faults.append(f"{level} chain {index}: the flow lists it, but the database has no scan_in[{index}]")
    return rows


CHAIN_HEADER = """\
# Scan chains of {level}, with instance names as its netlists give them. Written by scripts/handoff.py.
# Clock, length and flop order come from the flow's chain list and were traced again in the final database, from
# scan_in to scan_out. The flow's list names no ports: scan_in and scan_out are derived by query of the database.
# A chain that passes a partition takes clock, length, first and last flop from the partition's list, at the
# partition pins the ports reach, and its clock is the port that reaches the partition's clock pin. The last
# column names the fields so derived.
"""


def write_chain_table(path, level, rows):
    columns = ["chain", "clock", "length", "scan_in", "scan_out", "first", "last", "derived"]
    lines = [CHAIN_HEADER.format(level=level).rstrip("\n"), "# " + " ".join(columns)]
    lines += [" ".join(str(row[column]) for column in columns) for row in rows]
    path.write_text("\n".join(lines) + "\n")


# GDS
# Runs under the Python that has KLayout. A cell's signature covers every cell below it: its box, its distinct shapes
# on each layer and its distinct instances. Distinct, because the merge into the top's GDS adds the shapes of a cell
# that both GDS files define twice over.

def gds_report(path, cells, signed, answer):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    layers = list(layout.layer_indexes())

    def digest(items):
        return hashlib.sha256("\n".join(sorted(set(items))).encode()).hexdigest()

    def signature(cell):
        seen = {}
        for index in [cell.cell_index()] + list(cell.called_cells()):
            one = layout.cell(index)
            shapes = {str(layout.get_info(layer)): digest(str(shape) for shape in one.shapes(layer).each())
                      for layer in layers if not one.shapes(layer).is_empty()}
            instances = digest(f"{inst.cell.name} {inst.dcplx_trans} {inst.da} {inst.db} {inst.na} {inst.nb}"
                               for inst in one.each_inst())
            seen[one.name] = [str(one.dbbox()), shapes, instances]
        return hashlib.sha256(json.dumps(seen, sort_keys=True).encode()).hexdigest()

    report = {"top": [cell.name for cell in layout.top_cells()], "cells": {}, "signatures": {}}
    for name in cells:
        cell = layout.cell(name)
        report["cells"][name] = None if cell is None else {"empty": cell.dbbox().empty()}
    for name in signed:
        cell = layout.cell(name)
        report["signatures"][name] = None if cell is None else signature(cell)
    Path(answer).write_text(json.dumps(report))


def inspect_gds(path, cells, signed, work, name, timeout):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise HandoffError("PYTHON_EXE, the Python with KLayout, is not set")
    answer = work / f"{name}_gds.json"
    answer.unlink(missing_ok=True)
    command = [python, str(Path(__file__).resolve()), "--gds", str(path.resolve()), "--cells", *cells,
               "--signed", *signed, "--answer", str(answer)]
    run(command, work / f"{name}_gds.log", timeout)
    if not answer.is_file():
        raise HandoffError(f"KLayout gave no answer for {path}, see {work / f'{name}_gds.log'}")
    return json.loads(answer.read_text())


def check_gds(level, report, masters, faults):
    if report["top"] != [level]:
        faults.append(f"{level} GDS: top cells {', '.join(report['top'])}, not {level}")
    for master in masters:
        cell = report["cells"].get(master)
        if cell is None:
            faults.append(f"{level} GDS: no cell {master}, which the database places")
        elif cell["empty"]:
            faults.append(f"{level} GDS: cell {master} is empty")


# STAND-ALONE CONSTRAINTS
# The constraints source the sign-off installation's helper for at_mean_arrival, which a chip's own timer does not
# have. Each level, mode and corner also leaves as an SDC that write_sdc wrote from a session set up as sign-off's at
# that corner, read back without the helper and timed port by port against the original. One file per corner, since
# the helper's choice of reference pin is the corner's own in sign-off (scripts/standalone_sdc.py).
STANDALONE_HEADER = """\
Stand-alone SDC of {level} in {mode} mode at the corner {corner}, for a timer without the sign-off helper; do not edit.
Generated by scripts/handoff.py (make handoff) with write_sdc from {sdc},
run {run}, commit {commit},
database {odb} sha256 {sha},
read in one openroad session with the corner's Liberty views and sign-off's parasitics, as sign-off times it.
Each at_mean_arrival of the original is resolved into -clock CLOCK -reference_pin PIN, the register clock pin that
the helper finds nearest the clock's mean arrival at this corner: use this file at this corner. Time it as sign-off
does: clocks propagated (below), on-chip variation, and recovery, removal and clock-gating checks on."""


def liberty_views(level, corner):
    """The Liberty files of a level at a corner: the kit's cells and SRAMs, and the views that its sign-off
    configuration names for its hardened blocks."""
    try:
        files = liberty_files(corner)
    except CannotRun as error:
        raise HandoffError(str(error))
    for name, macro in level["macros"].items():
        path = macro["lib"].get(ROLES[corner], macro["lib"].get(CORNERS[corner]))
        if path is not None:
            if not path.is_file():
                raise HandoffError(f"{level['name']} {name} Liberty view at {corner}: no file {path}")
            files.append(path)
    return files


def signoff_libraries(signoff, level, mode, corner):
    """The Liberty files that sign-off's timing session of a level, mode and corner read."""
    script = signoff / level / "timing" / mode / CORNERS[corner] / "sta.tcl"
    match = re.search(r'^set ::so::libs \[list ((?:"[^"]*"\s*)*)\]$', script.read_text(), flags=re.MULTILINE) \
        if script.is_file() else None
    if match is None:
        raise HandoffError(f"{level} {mode} at {corner}: {script} names no Liberty files; run signoff on the level")
    return [Path(path) for path in re.findall(r'"([^"]*)"', match.group(1))]


def standalone_constraints(block, top, found, signoff, records, root, out, work, files, timeout):
    """Writes the stand-alone SDC of each level, mode and corner, checks each, and returns the faults and one summary
    line for each level and mode."""
    commit = git("rev-parse", "HEAD").strip()
    faults = []
    tasks = []
    for level in (block, top):
        spefs = found[level["name"]]["parasitics"]
        missing = [corner for corner in CORNERS if corner not in spefs]
        if missing:
            faults.append(f"{level['name']} stand-alone SDC: no parasitics at {', '.join(missing)}, so none is written")
            continue
        try:
            libs = {corner: liberty_views(level, corner) for corner in CORNERS}
            for mode in level["modes"]:
                for corner in CORNERS:
                    read = {path.resolve() for path in signoff_libraries(signoff, level["name"], mode, corner)}
                    if read != {path.resolve() for path in libs[corner]}:
                        raise HandoffError(f"{level['name']} {mode} at {corner}: sign-off read the Liberty files "
                                           f"{', '.join(sorted(map(str, read)))}, the hand-off would read "
                                           f"{', '.join(sorted(str(path) for path in libs[corner]))}")
        except HandoffError as error:
            faults.append(f"{level['name']} stand-alone SDC: {error}")
            continue
        design = {"layout": level["odb"], "lefs": [], "libs": libs, "spef": spefs}
        odb = level["odb"]
        for mode, sdc_files in level["modes"].items():
            sources, calls = helpers(sdc_files)
            if calls and len(sources) != 1:
                faults.append(f"{level['name']} {mode} SDC calls at_mean_arrival and sources {len(sources)} files "
                              f"that define it, not one")
                continue
            targets = {corner: out / level["name"] / f"{level['name']}.{mode}.{name}.standalone.sdc"
                       for corner, name in CORNERS.items()}
            headers = {corner: STANDALONE_HEADER.format(
                level=level["name"], mode=mode, corner=name,
                sdc=", ".join(str(path.relative_to(root)) if path.is_relative_to(root) else path.name
                              for path in sdc_files),
                run=records.get(level["name"], "not named (make handoff RUN=...)"), commit=commit,
                odb=odb.relative_to(root) if odb.is_relative_to(root) else odb, sha=sha256(odb)).splitlines()
                for corner, name in CORNERS.items()}
            tasks.append((level["name"], mode, design, sdc_files, sources[0] if sources else None, targets, headers))

    # Every session runs on one thread, SESSIONS at a time; the fresh sessions are queued behind all of the others
    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        originals = {(name, mode): start_originals(pool, design, sdc_files, helper, targets, headers, work,
                                                   f"{name}_{mode}_sdc", timeout)
                     for name, mode, design, sdc_files, helper, targets, headers in tasks}
        checks = {(name, mode): start_checks(pool, design, targets, originals[(name, mode)], work,
                                             f"{name}_{mode}_sdc", timeout)
                  for name, mode, design, sdc_files, helper, targets, headers in tasks}
    summary = []
    for name, mode, _, _, _, targets, _ in tasks:
        found_faults, largest, timed = judge(originals[(name, mode)], checks[(name, mode)])
        faults += [f"{name} {mode} stand-alone SDC: {fault}" for fault in found_faults]
        files += [(name, targets[corner]) for corner in timed]
        ports = sorted({count for count, _ in timed.values()})
        summary.append(f"stand-alone SDC {name} {mode}: {'/'.join(map(str, ports))} ports at {', '.join(timed)}, "
                       f"largest worst-slack difference {largest[0] * 1000:.3f} ps (limit {TOLERANCE_NS * 1000:g})"
                       + (f" at {largest[1]}" if largest[1] else ""))
    return faults, summary


# MANIFEST

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    done = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if done.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)}: {done.stderr.strip()}")
    return done.stdout


def run_records(names, levels, root):
    """The run record of each level: the one whose name starts with the level's, else one that names no level."""
    for name in names:
        if not (root / "runs" / f"{name}.rst").is_file():
            raise HandoffError(f"no run record runs/{name}.rst")
    shared = [name for name in names if not any(name.startswith(f"{level}_") for level in levels)]
    if len(shared) > 1:
        raise HandoffError(f"run records {', '.join(shared)} name no level; give one")
    records = {}
    for level in levels:
        own = [name for name in names if name.startswith(f"{level}_")]
        if len(own) > 1:
            raise HandoffError(f"run records {', '.join(own)} all name {level}")
        if own or shared:
            records[level] = (own or shared)[0]
    return records


def write_manifest(out, files, databases, records, root, notes):
    commit = git("rev-parse", "HEAD").strip()
    changed = sorted({line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()})
    lines = ["# Hand-off views of rtr_top and its partition, written by scripts/handoff.py",
             f"# commit {commit}" + (f", with uncommitted changes to {', '.join(changed)}" if changed else "")]
    for level, odb in databases.items():
        lines.append(f"# database {level} {odb.relative_to(root) if odb.is_relative_to(root) else odb} "
                     f"sha256 {sha256(odb)} run {records.get(level, 'not named (make handoff RUN=...)')}")
    lines += [f"# {note}" for note in notes]
    lines.append("# file bytes sha256 commit run")
    for level, path in files:
        lines.append(f"{path.relative_to(out)} {path.stat().st_size} {sha256(path)} {commit} "
                     f"{records.get(level, '-')}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


# HAND-OFF

def copy(source, target, files, level):
    if source is not None and source.is_file():
        shutil.copyfile(source, target)
        files.append((level, target))


def build(args, out):
    root = Path(args.root).resolve()
    signoff = (root / args.signoff).resolve()
    block = read_level(root, root / args.block_config)
    top = read_level(root, root / args.top_config)
    records = run_records(args.run, [block["name"], top["name"]], root)

    # INPUTS
    # Stale or incomplete views are faults, but the views that can be made are still made and checked, so that one
    # run lists every fault. Only a missing database or GDS stops the run here, since every later step reads them.
    faults, found = check_inputs(block, top, signoff)
    faults += check_guide(root / GUIDE, args.run, root)
    if args.inputs_only or not all(path.is_file() for level in (block, top) for path in (level["odb"], level["gds"])):
        return faults

    # FOLDERS
    for name in ("MANIFEST.txt", "FAULTS.txt"):
        (out / name).unlink(missing_ok=True)
    work = out / "logs"
    for folder in (out / block["name"], out / top["name"], work):
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
    files = []

    # LAYOUT AND ABSTRACT
    views = top["macros"].get(block["name"], {"lef": None, "gds": None, "lib": {}})
    copy(top["gds"], out / top["name"] / f"{top['name']}.gds", files, top["name"])
    copy(block["gds"], out / block["name"] / f"{block['name']}.gds", files, block["name"])
    copy(views["lef"], out / block["name"] / f"{block['name']}.lef", files, block["name"])
    for corner, role in ROLES.items():
        source = views["lib"].get(role, views["lib"].get(CORNERS[corner]))
        copy(source, out / block["name"] / f"{block['name']}_{corner}.lib", files, block["name"])

    copy(root / GUIDE, out / GUIDE.name, files, top["name"])

    # PARASITICS AND CONSTRAINTS
    for level in (block, top):
        for corner, path in found[level["name"]]["parasitics"].items():
            copy(path, out / level["name"] / f"{level['name']}_{CORNERS[corner]}.spef", files, level["name"])
        for sdc_files in level["modes"].values():
            for path in sdc_files:
                copy(path, out / level["name"] / path.name, files, level["name"])

    # NETLISTS AND QUERIES
    generated = generated_clock_cells([path for path in top["modes"].get("func", []) if path.is_file()])
    jobs = []
    for level in (block, top):
        for powered in (False, True):
            jobs.append(("netlist", level, out / level["name"] / f"{level['name']}{'.pg' if powered else ''}.v",
                         powered))
        jobs.append(("query", level, None, None))

    def do(job):
        kind, level, netlist, powered = job
        if kind == "netlist":
            module = write_netlist(level["odb"], netlist, powered, work, args.timeout)
            if module != level["name"]:
                raise HandoffError(f"{netlist} holds module {module}, not {level['name']}")
            return None
        return query_database(level["odb"], generated, work, level["name"], args.timeout)

    answers = {}
    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        futures = {pool.submit(do, job): job for job in jobs}
    for future, (kind, level, netlist, _) in futures.items():
        try:
            result = future.result()
        except HandoffError as error:
            faults.append(f"{level['name']} {kind}: {error}")
            continue
        if kind == "netlist":
            files.append((level["name"], netlist))
        else:
            answers[level["name"]] = result

    # GDS CONTENT
    # Every master that a database places must be a cell of its GDS with shapes, and the partition merged into the
    # top's GDS must be the partition's own
    signatures = {}
    for level in (top, block):
        answer = answers.get(level["name"])
        if answer is None:
            continue
        try:
            report = inspect_gds(level["gds"], answer["masters"], [block["name"]], work, level["name"], args.timeout)
        except HandoffError as error:
            faults.append(f"{level['name']} GDS: {error}")
            continue
        check_gds(level["name"], report, answer["masters"], faults)
        signatures[level["name"]] = report["signatures"].get(block["name"])
    merged = signatures.get(top["name"])
    own = signatures.get(block["name"])
    if merged and own and merged != own:
        faults.append(f"{top['name']} GDS: its {block['name']} differs from the partition's final GDS {block['gds']}")

    # SCAN CHAINS
    block_rows = {}
    for level in (block, top):
        answer = answers.get(level["name"])
        if answer is None:
            continue
        rows = chain_rows(level["name"], found[level["name"]]["chains"], answer["chains"], block_rows, faults)
        if level is block:
            block_rows = {(block["name"], row["chain"]): row for row in rows}
        target = out / level["name"] / f"{level['name']}_scan_chains.txt"
        write_chain_table(target, level["name"], rows)
        files.append((level["name"], target))

    # STAND-ALONE CONSTRAINTS
    sdc_faults, notes = standalone_constraints(block, top, found, signoff, records, root, out, work, files,
                                                 args.timeout)
    faults += sdc_faults
    for note in notes:
        print(note)

    if not faults:
        write_manifest(out, files, {block["name"]: block["odb"], top["name"]: top["odb"]}, records, root, notes)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Views of the routed top and its partition for the chip")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--run", nargs="*", default=[], help="run records the databases come from, per level")
    parser.add_argument("--root", default=str(ROOT), help=argparse.SUPPRESS)
    parser.add_argument("--block-config", default="signoff/rtr_port.toml")
    parser.add_argument("--top-config", default="signoff/rtr_top.toml")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folders, one per level")
    parser.add_argument("--inputs-only", action="store_true", help="check the inputs and stop")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--query", help=argparse.SUPPRESS)
    parser.add_argument("--generated", default="{}", help=argparse.SUPPRESS)
    parser.add_argument("--gds", help=argparse.SUPPRESS)
    parser.add_argument("--cells", nargs="*", default=[], help=argparse.SUPPRESS)
    parser.add_argument("--signed", nargs="*", default=[], help=argparse.SUPPRESS)
    parser.add_argument("--answer", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.query:
        query(args.query, json.loads(args.generated), args.answer)
        return 0
    if args.gds:
        gds_report(args.gds, args.cells, args.signed, args.answer)
        return 0

    out = Path(args.out).resolve()
    try:
        faults = build(args, out)
    except HandoffError as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        if not args.inputs_only and out.is_dir():
            (out / "FAULTS.txt").write_text("".join(f"{fault}\n" for fault in faults))
        print("FAIL")
        return 1
    print("INPUTS PASS" if args.inputs_only else f"PASS: views and MANIFEST.txt in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
