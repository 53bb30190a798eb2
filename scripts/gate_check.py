#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import ROOT, THREADS, VERILATOR_WAIVERS, CheckError, run, verilator_cells

TOP = "gate_monitor"
MONITOR = ROOT / "tb" / "gate_monitor.sv"
REQUIRED_RUNS = ["idle", "workload", "traffic", "ring", "reset_mix"]
LARGE_SOURCE = 4_000_000
ERRORS_SHOWN = 8

GATE_LINE = re.compile(r"^GATE (\S+) open (\d+) of (\d+) root cycles \((\S+)%\)$")
COUNTS_LINE = re.compile(r"^COUNTS (\S+) (\d+) count sets read, (\d+) of them dropped$")
CLOSED_LINE = re.compile(r"^LANE CLOSED (\S+) passed (\d+) of (\d+) edges on which it is to be closed, expected 0 "
                         r"\((\d+) edges open, (\d+) unknown, (\d+) before the rx reset\)$")
PARTITIONS = 4
IDLE_LINE = re.compile(r"^IDLE (\S+) open (\d+) of (\d+) cycles \((\S+)%\) in (\d+) bursts, (\d+) count sets$")
ERROR_LINE = re.compile(r"\bERROR\b|^%Error")


# SOURCES

def modules_of(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.MULTILINE))


def bench_sources(info, gate):
    """The design's RTL, with the gate model in place of the file that defines the same modules, and the bench."""
    rtl = [ROOT / name for name in info["files"]]
    for path in rtl:
        if not path.is_file():
            raise CheckError(f"no RTL file {path}")
    if gate is not None:
        replaced = modules_of(gate)
        if not replaced:
            raise CheckError(f"{gate} defines no module")
        kept = [path for path in rtl if not modules_of(path) & replaced]
        if len(kept) == len(rtl):
            raise CheckError(f"{gate} replaces no module of the design ({', '.join(sorted(replaced))})")
        rtl = kept + [gate]
    bench = [ROOT / name for name in info["bench"]["files"]] + [MONITOR]
    for path in bench:
        if not path.is_file():
            raise CheckError(f"no bench file {path}")
    return rtl + bench


def bench_runs(info, wanted):
    runs = {}
    for entry in info["bench"]["plusargs"]:
        words = entry.split()
        names = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(names) != 1:
            raise CheckError(f"bench run not understood: {entry}")
        runs[names[0]] = words
    missing = [name for name in (wanted or REQUIRED_RUNS) if name not in runs]
    if missing:
        raise CheckError(f"the design lists no bench run {', '.join(missing)}")
    return {name: words for name, words in runs.items() if not wanted or name in wanted}


def core_period(info):
    for clock in info["clocks"]:
        if clock["port"] == "clk_core":
            return clock["period_ns"]
    raise CheckError("the design has no clk_core clock")


# BUILD

# A model is not built again when the same command and this script have built it from the same files
def build(info, sources, work, jobs, timeout):
    obj = work / "obj"
    includes = [f"-I{ROOT / name}" for name in info["inc"] + info["bench"]["inc"]] + [f"-I{MONITOR.parent}"]
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--threads", "1",
               "--timescale", info["bench"]["timescale"], "-DFUNCTIONAL", "--top-module", TOP,
               "--Mdir", str(obj), "-o", TOP] + includes + VERILATOR_WAIVERS + [str(path) for path in sources]
    hashed = [Path(__file__)] + sources
    stamp = "\n".join(command + [hashlib.sha1(Path(path).read_bytes()).hexdigest() for path in hashed]) + "\n"
    stamp_file = obj / f"{TOP}.stamp"
    if (obj / TOP).is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp:
        return 0.0
    if stamp_file.is_file():
        stamp_file.unlink()
    seconds = run(command, work / "verilate.log", timeout, cwd=ROOT)

    # The bench's tests are one coroutine of some 20 MB of C++, which takes minutes even unoptimized. Without
    # exception tables it compiles in two thirds of the time; nothing in it throws, and a throw through it would
    # end the run, which then fails.
    large = [path.with_suffix(".o").name for path in obj.glob(f"V{TOP}*.cpp") if path.stat().st_size > LARGE_SOURCE]
    makefile = obj / f"{TOP}_options.mk"
    makefile.write_text("# Written by scripts/gate_check.py\n"
                        f"include V{TOP}.mk\n"
                        "OPT_FAST = -O1\n"
                        "OPT_SLOW = -O0\n"
                        "OPT_GLOBAL = -O1\n"
                        + "".join(f"{name}: private OPT_FAST = -O0 -fno-exceptions\n"
                                  f"{name}: private VK_PCH_I_FAST =\n" for name in large))
    seconds += run(["make", "-j", str(jobs), "-C", str(obj), "-f", makefile.name, "VM_PARALLEL_BUILDS=1"],
                   work / "build.log", timeout)
    stamp_file.write_text(stamp)
    return seconds


# RUNS

def simulate(test, plusargs, work, timeout):
    folder = work / test
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sim.log"
    result = {"test": test, "seconds": None, "gates": {}, "idle": [], "counts": {}, "closed": {}, "problems": []}
    try:
        result["seconds"] = run([str(work / "obj" / TOP)] + plusargs, log, timeout, cwd=folder)
    except CheckError as error:
        result["problems"].append(str(error))
    if log.is_file():
        judge(result, log.read_text(), log)
    return result


def judge(result, text, log):
    test = result["test"]
    problems = result["problems"]
    verdict = None
    errors = []
    for line in text.splitlines():
        line = line.strip()
        if line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            verdict = line
        elif ERROR_LINE.search(line):
            errors.append(line)
        elif line.startswith("GATE "):
            found = GATE_LINE.match(line)
            if not found:
                problems.append(f"{test}: line not understood in {log}: {line}")
                continue
            result["gates"][found.group(1)] = (int(found.group(2)), int(found.group(3)))
        elif line.startswith("COUNTS "):
            found = COUNTS_LINE.match(line)
            if not found:
                problems.append(f"{test}: line not understood in {log}: {line}")
                continue
            result["counts"][found.group(1)] = (int(found.group(2)), int(found.group(3)))
        elif line.startswith("LANE CLOSED "):
            found = CLOSED_LINE.match(line)
            if not found:
                problems.append(f"{test}: line not understood in {log}: {line}")
                continue
            passed, closed = int(found.group(2)), int(found.group(3))
            result["closed"][found.group(1)] = (passed, closed)
            if passed:
                problems.append(f"{test}: {found.group(1)} passed {passed} of {closed} edges on which it is to be closed")
        elif line.startswith("IDLE "):
            found = IDLE_LINE.match(line)
            if not found:
                problems.append(f"{test}: line not understood in {log}: {line}")
                continue
            result["idle"].append(line)
    if verdict is None:
        problems.append(f"{test}: the bench printed neither BENCH PASS nor BENCH FAIL, see {log}")
    elif verdict != "BENCH PASS":
        problems.append(f"{test}: {verdict}, see {log}")
    problems += [f"{test}: {line}" for line in errors[:ERRORS_SHOWN]]
    if len(errors) > ERRORS_SHOWN:
        problems.append(f"{test}: {len(errors) - ERRORS_SHOWN} more errors")

    # A run that ends without its final blocks has already failed, and prints no gate for that reason
    if problems:
        return
    if not result["gates"]:
        problems.append(f"{test}: the monitor reported no gate, see {log}")
    if not result["counts"]:
        problems.append(f"{test}: the monitor reported no count stages, see {log}")
    # Each partition's lane gate is judged on its closed edges too, and a run that judged none shows nothing
    if len(result["closed"]) != PARTITIONS:
        problems.append(f"{test}: the monitor reported {len(result['closed'])} lane-gate closing counts, not {PARTITIONS}, "
                        f"see {log}")
    elif not any(closed for _, closed in result["closed"].values()):
        problems.append(f"{test}: no lane gate had an edge on which it is to be closed, see {log}")
    if test == "idle" and not result["idle"]:
        problems.append(f"idle: the monitor judged no idle window, see {log}")


# REPORT

def open_table(results):
    gates = []
    for result in results:
        gates += [name for name in result["gates"] if name not in gates]
    if not gates:
        return []
    width = max(len(name) for name in gates) + 2
    columns = [max(len(result["test"]), 6) + 2 for result in results]
    lines = ["open % of root cycles",
             "gate".ljust(width) + "".join(result["test"].rjust(column) for result, column in zip(results, columns))]
    for name in gates:
        cells = []
        for result, column in zip(results, columns):
            opened, total = result["gates"].get(name, (0, 0))
            cells.append((f"{100.0 * opened / total:.2f}" if total else "-").rjust(column))
        lines.append(name.ljust(width) + "".join(cells))
    return lines


def check(args, work):
    design = Path(args.design).absolute()
    if not design.is_file():
        raise CheckError(f"no design file {design}")
    info = json.loads(design.read_text())
    gate = Path(args.gate).absolute() if args.gate else None
    if gate is not None and not gate.is_file():
        raise CheckError(f"no gate model {gate}")
    sources = bench_sources(info, gate)
    runs = bench_runs(info, args.test)
    period = core_period(info)
    print(f"design {design}")
    if gate is not None:
        print(f"gate model {gate}")

    # MODEL
    cells = verilator_cells(work, args.timeout)
    seconds = build(info, cells + sources, work, args.jobs, args.timeout)
    print(f"monitor built in {seconds:.0f} s" if seconds else "monitor unchanged since its last build")

    # BENCH RUNS
    jobs = [(test, plusargs + [f"+period_ns={period}"]) for test, plusargs in runs.items()]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: simulate(job[0], job[1], work, args.run_timeout), jobs))
    problems = []
    for result in results:
        verdict = "FAIL" if result["problems"] else "PASS"
        took = "" if result["seconds"] is None else f" in {result['seconds']:.1f} s"
        print(f"{result['test']}: {verdict}{took}")
        problems += result["problems"]

    # OPEN FRACTIONS
    for line in open_table(results):
        print(line)
    for result in results:
        for line in result["idle"]:
            print(f"{result['test']}: {line}")

    # COUNT SETS
    # How many count sets each run read, and how many of them were dropped at the read, as equal to E or while
    # counts were not open
    for result in results:
        if result["counts"]:
            sets = sum(value[0] for value in result["counts"].values())
            dropped = sum(value[1] for value in result["counts"].values())
            print(f"{result['test']}: COUNTS {sets} count sets read, {dropped} dropped")

    # LANE GATES CLOSED
    # Edges that a lane gate passed while none of its open-while terms held, of those on which it is to be closed
    for result in results:
        if result["closed"]:
            passed = sum(value[0] for value in result["closed"].values())
            closed = sum(value[1] for value in result["closed"].values())
            print(f"{result['test']}: LANE CLOSED {passed} of {closed} closed edges passed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "designs" / "rtr_top.json"),
                        help="design file naming the RTL, the bench and its runs")
    parser.add_argument("--gate", help="a model of module clock_gate in place of the design's")
    parser.add_argument("--test", action="append",
                        help="a bench run to check, once for each (default: every run of the design)")
    parser.add_argument("--work", help="build folder for the model and the run logs")
    parser.add_argument("--jobs", type=int, default=THREADS, help="compile jobs and runs at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each build step")
    parser.add_argument("--run-timeout", type=int, default=300, help="seconds for each bench run")
    args = parser.parse_args()
    if not 1 <= args.jobs <= THREADS:
        parser.error(f"--jobs takes 1 to {THREADS}")

    name = "gates" if args.gate is None else f"gates_{Path(args.gate).stem}"
    work = Path(args.work or ROOT / "build" / "checks_sim" / name).absolute()
    work.mkdir(parents=True, exist_ok=True)

    try:
        problems = check(args, work)
    except CheckError as error:
        problems = [str(error)]
    except Exception as error:
        problems = [f"crash: {type(error).__name__}: {error}"]

    for problem in problems:
        print(f"error: {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
