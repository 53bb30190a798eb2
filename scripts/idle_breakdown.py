#!/usr/bin/env python3
"""Where idle power goes: per clock tree, register group, unit and root gate.

Runs after scripts/idle_power.py on the same level and reuses its work folder: the bench's idle and workload
activity dumps and the power sessions that it wrote. Each power session is run again with a per-instance report,
and every instance is put in one group by walking the clock network of the final database from each clock port:
a tree cell or a register belongs to the nearest clock gate above it, or to its root's free group. Gate openings
are counted in the idle dump as rising edges of each gate's output against its input.
"""
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PARTITIONS = 4
THREADS = 4
TESTS = ("idle", "workload")

# Clock ports of each level in the functional mode; scan_clk is held still there
CLOCK_PORTS = {"rtr_port": ["clk_core", "rx_clk", "clk_cfg"],
               "rtr_top": ["clk_core", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "cells:*u_cfg_buffer*"]}


class CheckError(Exception):
    pass


# CLASSIFICATION
# One openroad session walks the clock network of the database and writes each instance's kind and group.
# Kinds: tree (a combinational cell on a clock net: buffers, delay cells, root muxes), gate (an integrated clock
# gate), register (a flop or latch clocked from the network), macro (an SRAM clocked from it), partition (a
# hardened partition's clock pin), logic (everything else). A group is the clock port followed by the clock gates
# passed on the way down, each named by its instance.

CLASSIFY = r'''
import fnmatch, json, sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
ports = sys.argv[2].split(",")
out = sys.argv[3]

def is_gate(master):
    return "lgcp" in master.getName()

def is_register(master):
    name = master.getName()
    return any(key in name for key in ("dfrbp", "dfrbpq", "sdfbbp", "sdfrbp", "sdfrbpq", "dllr", "dlhq", "dlhr",
                                       "dllrq", "dlhrq", "edfrbp"))

kinds = {}
groups = {}
gates = {}
queue = []
for name in ports:
    if name.startswith("cells:"):
        # A generated clock starts at the output of the cell that the constraints name
        pattern = name[len("cells:"):]
        found = [inst for inst in block.getInsts() if fnmatch.fnmatch(inst.getName(), pattern)]
        if len(found) != 1:
            print(f"ERROR {len(found)} cells match {pattern}, not one")
            sys.exit(2)
        for iterm in found[0].getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                queue.append((iterm.getNet(), iterm.getNet().getName()))
        continue
    bterm = block.findBTerm(name)
    if bterm is None:
        print(f"ERROR no port {name}")
        sys.exit(2)
    queue.append((bterm.getNet(), name))
seen = set()
while queue:
    net, group = queue.pop()
    if net is None or net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        name = inst.getName()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            kinds[name] = "macro" if master.getName().startswith("RM_IHPSG13") else "partition"
            groups.setdefault(name, group)
            continue
        if is_gate(master):
            if pin != "CLK":
                continue
            kinds[name] = "gate"
            groups[name] = group
            for out_term in inst.getITerms():
                if out_term.isOutputSignal() and out_term.getNet() is not None:
                    gates[name.replace("\\", "")] = {"group": group, "in": net.getName(), "out": out_term.getNet().getName()}
                    queue.append((out_term.getNet(), group + "/" + name.replace("\\", "")))
            continue
        if is_register(master):
            if pin in ("CLK", "GATE", "GATE_N"):
                kinds[name] = "register"
                groups[name] = group
            continue
        # A combinational cell that a clock reaches: a tree cell, when its output feeds on
        kinds[name] = "tree"
        groups.setdefault(name, group)
        for out_term in inst.getITerms():
            if out_term.isOutputSignal() and out_term.getNet() is not None:
                queue.append((out_term.getNet(), group))

instances = {}
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or "fill" in master.getName():
        continue
    kind = kinds.get(name, "logic")
    instances[name.replace("\\", "")] = {"master": master.getName(), "kind": kind, "group": groups.get(name, "")}
with open(out, "w") as stream:
    json.dump({"instances": instances, "gates": gates}, stream)
print(f"CLASSIFIED {len(instances)} instances, {len(gates)} gates")
'''


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} could not run: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit {result.returncode}, see {log}")


def classify(odb, level, work, timeout):
    ports = CLOCK_PORTS[level]
    script = work / "breakdown_classify.py"
    script.write_text("# Written by scripts/idle_breakdown.py\n" + CLASSIFY)
    out = work / f"breakdown_classes_{level}.json"
    log = out.with_suffix(".log")
    run(["openroad", "-python", "-no_init", "-threads", "1", "-exit", str(script), str(odb), ",".join(ports),
         str(out)], log, timeout)
    if "CLASSIFIED" not in log.read_text():
        raise CheckError(f"the classification session ended early, see {log}")
    return json.loads(out.read_text())


# POWER PER INSTANCE

def instance_power(session, work, timeout):
    """Runs one of scripts/idle_power.py's power sessions again with a per-instance report."""
    source = work / f"{session}.tcl"
    if not source.is_file():
        raise CheckError(f"no power session {source}; run scripts/idle_power.py on this level first")
    lines = [line for line in source.read_text().splitlines()
             if not line.startswith("report_power") and not line.startswith("report_activity_annotation")]
    if not any(line.startswith("read_vcd") for line in lines):
        raise CheckError(f"{source} reads no activity dump")
    report = work / f"breakdown_{session}.inst"
    lines += [f"report_power -instances [get_cells *] -digits 6 > {{{report}}}"]
    script = work / f"breakdown_{session}.tcl"
    text = "# Written by scripts/idle_breakdown.py\n" + "\n".join(lines) + "\n"
    done = work / f"breakdown_{session}.done"
    # The same session on the same inputs is not run again
    stamp = text + "".join(f"{path} {Path(path).stat().st_mtime_ns} {Path(path).stat().st_size}\n"
                           for path in re.findall(r"\{(/[^}]+)\}", text) if Path(path).is_file() and path != str(report))
    if not (done.is_file() and done.read_text() == stamp and report.is_file()):
        done.unlink(missing_ok=True)
        script.write_text(text)
        run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / f"breakdown_{session}.log",
            timeout)
        done.write_text(stamp)
    powers = {}
    for number, line in enumerate(report.read_text().splitlines()):
        words = line.split()
        if number < 3 or not words:
            continue
        if len(words) != 5:
            raise CheckError(f"{report}:{number + 1}: line not understood: {line}")
        powers[words[4].replace("\\", "")] = float(words[3]) * 1e3
    if not powers:
        raise CheckError(f"{report} lists no instance")
    return powers


# GATE OPENINGS

def vcd_edges(dump, scope, nets):
    """Rising edges of each named net under scope in a VCD file."""
    wanted = {net.replace("\\", ""): net for net in nets}
    codes = {}
    path = []
    edges = defaultdict(int)
    values = {}
    with open(dump) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and ".".join(path) == scope:
                name = " ".join(words[4:-1]) if words[-1] == "$end" else " ".join(words[4:])
                name = re.sub(r"\s*\[\d+:\d+\]$", "", name).replace("\\", "")
                if name in wanted:
                    codes.setdefault(words[3], []).append(wanted[name])
        missing = set(wanted.values()) - {net for names in codes.values() for net in names}
        if missing:
            raise CheckError(f"{dump}: no signal for {', '.join(sorted(missing))} under {scope}")
        for line in stream:
            if not line or line[0] not in "01xzXZ":
                continue
            code = line[1:].strip()
            if code in codes:
                value = line[0]
                for net in codes[code]:
                    if value == "1" and values.get(net) == "0":
                        edges[net] += 1
                    values[net] = value
    return {net: edges[net] for net in nets}


# TABLES

def summarise(classes, powers):
    """mW per (group, kind) and per unit."""
    by_group = defaultdict(float)
    by_unit = defaultdict(float)
    unknown = 0.0
    for name, power in powers.items():
        info = classes["instances"].get(name)
        if info is None:
            unknown += power
            continue
        kind = info["kind"]
        # Standard cells only, as scripts/idle_power.py counts them
        if kind in ("macro", "partition"):
            continue
        if kind in ("tree", "gate", "register"):
            by_group[(info["group"], "tree" if kind == "gate" else kind)] += power
        else:
            by_group[("", "logic")] += power
        unit = name.split(".")[0] if "." in name else ("clock tree" if kind in ("tree", "gate") else "level")
        by_unit[re.sub(r"\[\d+\]$", "[*]", unit)] += power
    return by_group, by_unit, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rtr_port", "rtr_top"], default="rtr_port")
    parser.add_argument("--work", help="scripts/idle_power.py's work folder (default: build/checks_sim/power_LEVEL)")
    parser.add_argument("--run", help="the run record that the figures belong to")
    parser.add_argument("--out", help="write the tables here as JSON too")
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="write a before-and-after table of two runs' --out files as reStructuredText, and run "
                             "nothing else")
    args = parser.parse_args()
    if args.compare:
        try:
            compare(*args.compare)
        except CheckError as error:
            print(f"error: {error}", file=sys.stderr)
            print("FAIL", file=sys.stderr)
            return 1
        return 0
    if not args.run:
        parser.error("--run is required")
    work = Path(args.work or ROOT / "build" / "checks_sim" / f"power_{args.level}").absolute()
    try:
        report(args, work)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


def session_database(work, session):
    text = (work / f"{session}.tcl").read_text()
    odb = re.search(r"^read_db \{(.+)\}$", text, flags=re.MULTILINE)
    if not odb:
        raise CheckError(f"{work / session}.tcl reads no database")
    return odb.group(1)


def report(args, work):
    # Sessions of scripts/idle_power.py: the level's own, and at the top one per partition
    scopes = [("rtr_port", args.level if args.level == "rtr_port" else None)]
    sessions = {test: [f"{test}_{args.level}"] for test in TESTS}
    if args.level == "rtr_top":
        for test in TESTS:
            sessions[test] += [f"{test}_u_port{index}" for index in range(PARTITIONS)]
    del scopes

    # Classify each database once
    databases = {session_database(work, name) for names in sessions.values() for name in names}
    classes = {}
    for odb in sorted(databases):
        level = "rtr_port" if "/rtr_port/" in odb else "rtr_top"
        classes[odb] = classify(odb, level, work, args.timeout)

    jobs = [name for names in sessions.values() for name in names]
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        powers = dict(zip(jobs, pool.map(lambda name: instance_power(name, work, args.timeout), jobs)))

    tables = {}
    for test in TESTS:
        group_total = defaultdict(float)
        unit_total = defaultdict(float)
        for session in sessions[test]:
            odb = session_database(work, session)
            prefix = "" if session.endswith(args.level) else "partitions: "
            by_group, by_unit, unknown = summarise(classes[odb], powers[session])
            if unknown > 0.001:
                raise CheckError(f"{session}: {unknown:.3f} mW on instances that the database does not hold")
            for (group, kind), power in by_group.items():
                group_total[(prefix + group, kind)] += power
            for unit, power in by_unit.items():
                unit_total[prefix + unit] += power
        tables[test] = {"groups": group_total, "units": unit_total,
                        "total": sum(group_total.values())}

    # Gate openings in the idle run, on the level's own database (the partition's at u_port0 at the top)
    level_odb = session_database(work, f"idle_{args.level}")
    gates = classes[level_odb]["gates"]
    dump = work / "idle" / "activity.vcd"
    if not dump.is_file():
        raise CheckError(f"no idle activity dump {dump}")
    nets = sorted({gate["in"] for gate in gates.values()} | {gate["out"] for gate in gates.values()})
    edges = vcd_edges(dump, "replay_bench.dut", nets)
    openings = {}
    for name, gate in sorted(gates.items()):
        ticks = edges[gate["in"]]
        openings[name] = (edges[gate["out"]], ticks)

    print(f"IDLE BREAKDOWN {args.level} (run {args.run}; mW, typical corner, idle_power.py's windows)")
    print(f"total idle {tables['idle']['total']:.3f} workload {tables['workload']['total']:.3f}")
    print("GROUPS (clock port / gates passed; tree = buffers, delay cells, muxes and gates; register = clock pins "
          "and registers)")
    keys = sorted(set(tables["idle"]["groups"]) | set(tables["workload"]["groups"]),
                  key=lambda key: -tables["idle"]["groups"].get(key, 0.0))
    for key in keys:
        group, kind = key
        print(f"  {group or '(data logic)':70s} {kind:9s} idle {tables['idle']['groups'].get(key, 0.0):7.3f}  "
              f"workload {tables['workload']['groups'].get(key, 0.0):7.3f}")
    print("UNITS")
    for unit in sorted(tables["idle"]["units"], key=lambda unit: -tables["idle"]["units"][unit]):
        print(f"  {unit:40s} idle {tables['idle']['units'][unit]:7.3f}  "
              f"workload {tables['workload']['units'].get(unit, 0.0):7.3f}")
    print("GATE OPENINGS IN THE IDLE RUN (rising edges out / in)")
    for name, (out, ticks) in openings.items():
        share = 100.0 * out / ticks if ticks else 0.0
        if ticks == 0:
            # A leaf gate below a root gate that stays closed
            print(f"  {name:60s} {out:7d} / {ticks:7d}  (its clock is stopped above it)")
        else:
            print(f"  {name:60s} {out:7d} / {ticks:7d}  {share:5.1f}%")
    roots = [name for name, gate in gates.items() if "/" not in gate["group"]]
    if not roots or any(openings[name][1] == 0 for name in roots):
        raise CheckError("a root gate's clock never rises in the idle dump, so the dump is not the idle run's")
    if args.out:
        Path(args.out).write_text(json.dumps({
            "generator": "scripts/idle_breakdown.py --out", "run": args.run, "level": args.level,
            "tables": {test: {"total": tables[test]["total"],
                              "groups": [[group, kind, power] for (group, kind), power in
                                         tables[test]["groups"].items()],
                              "units": tables[test]["units"]} for test in TESTS},
            "openings": openings}, indent=1))


# BEFORE AND AFTER
# Two runs' --out files of one level side by side. Groups that differ only in a FIFO entry's or a crosspoint's
# index are summed into one row, and groups under COMPARE_FLOOR mW in both runs and both tests into a last row, so
# that every column still adds up to the run's total.
COMPARE_FLOOR = 0.02


def load_breakdown(path):
    try:
        data = json.loads(Path(path).read_text())
        tables = {test: data["tables"][test] for test in TESTS}
        return data["run"], data["level"], tables, data["openings"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} is not a breakdown written by --out: {error}")


def folded(name):
    return re.sub(r"(g_entry|g_xp|g_dest|g_count_gate)\[\d+\]", r"\1[*]", name)


def folded_groups(table):
    groups = defaultdict(float)
    for group, kind, power in table["groups"]:
        groups[(folded(group), kind)] += power
    return groups


def folded_openings(openings):
    folded_table = defaultdict(lambda: [0, 0])
    for name, (out, ticks) in openings.items():
        folded_table[folded(name)][0] += out
        folded_table[folded(name)][1] += ticks
    return folded_table


def run_label(run):
    match = re.fullmatch(r"release_(\d+)_(\d+)", run)
    return f"release {match.group(1)}.{match.group(2)}" if match else run


def compare(before_path, after_path):
    runs, levels, tables, openings = zip(*(load_breakdown(path) for path in (before_path, after_path)))
    if levels[0] != levels[1]:
        raise CheckError(f"the two files are of different levels: {levels[0]} and {levels[1]}")
    groups = {(run, test): folded_groups(table[test]) for run, table in zip(runs, tables) for test in TESTS}
    keys = set().union(*(set(table) for table in groups.values()))
    shown = sorted((key for key in keys if max(table.get(key, 0.0) for table in groups.values()) >= COMPARE_FLOOR),
                   key=lambda key: -max(groups[(runs[0], "idle")].get(key, 0.0), groups[(runs[1], "idle")].get(key, 0.0)))
    columns = [(run, test) for test in TESTS for run in runs]
    print(f".. Written by scripts/idle_breakdown.py --compare from {Path(before_path).name} and "
          f"{Path(after_path).name}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group (clock port / gates passed)")
    print("     - Kind")
    for run, test in columns:
        print(f"     - {test.capitalize()}, {run_label(run)} (mW)")
    rows = [(group or "(data logic)", kind, [groups[column].get((group, kind), 0.0) for column in columns])
            for group, kind in shown]
    rest = [sum(power for key, power in groups[column].items() if key not in shown) for column in columns]
    rows.append((f"groups under {COMPARE_FLOOR} mW in both runs", "", rest))
    totals = [table[test]["total"] for test in TESTS for table in tables]
    for index, column in enumerate(columns):
        if abs(sum(row[2][index] for row in rows) - totals[index]) > 0.0005:
            raise CheckError(f"the rows of {column} do not add up to its total {totals[index]:.3f} mW")
    rows.append(("**Total**", "", totals))
    for name, kind, powers in rows:
        print(f"   * - {name}")
        print(f"     - {kind}")
        for power in powers:
            print(f"     - {power:.3f}")
    print()
    print("Gate openings in the idle run, rising edges out / in, summed over the instances of a gate that differ only "
          "in an index; gates whose clock is stopped above them in both runs are left out:")
    print()
    tables = [folded_openings(table) for table in openings]
    names = sorted(set(tables[0]) & set(tables[1]))
    if not names:
        raise CheckError("the two files share no clock gate")
    for name in names:
        if tables[0][name][1] == 0 and tables[1][name][1] == 0:
            continue
        cells = []
        for run, table in zip(runs, tables):
            out, ticks = table[name]
            share = f"{100.0 * out / ticks:.2f}%" if ticks else "its clock is stopped above it"
            cells.append(f"{run_label(run)} {out} / {ticks} ({share})")
        print(f"- ``{name}``: " + "; ".join(cells))

if __name__ == "__main__":
    sys.exit(main())
