#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import (KIT, ROOT, SRAMS, THREADS, VERILATOR_WAIVERS, CheckError, netlist_file, read_modules,
                        results, run, verilator_cells)

# The requirements allow 16%; the project holds a point in hand for the standby budget, so that a change of a
# tree cannot take the figure past the requirement unseen
LIMIT_PCT = 15.0
ANNOTATED_PCT = 95.0
PARTITIONS = 4
STDCELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in SRAMS]
PLATFORM_RC = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"

# Counter registers of the register map: lane N, outcome k at 0x200 + 0x20 N + 4 k
LAST_COUNTER = 0x27C
COUNTERS = (0x200, 0x280)

# The bench's own generated code holds every test in one coroutine, which takes a quarter of an hour to
# optimize, so generated files above this size are compiled without optimization.
LARGE_SOURCE = 4_000_000

CLOCK_PORT = re.compile(r"^(clk_core|clk_cfg|rx_clk\d?|scan_clk)$")


# HARNESSES
# Verilator 5.046 stops with an internal error (V3Localize, AstVarRef not under function) when the bench is
# traced together with a netlist that has a clock tree. So the bench runs untraced and records the level's
# inputs, and the netlist alone replays them with tracing on.

def capture_harness(scope, ports):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    lines = ["// Written by scripts/idle_power.py", "`timescale 1ns/1ps", "module power_bench;",
             "  rtr_tb tb ();", "",
             "  // INPUT EVENTS",
             "  int events;",
             "  bit recording = 1'b1;",
             "  initial events = $fopen(\"events.txt\", \"w\");",
             "  initial begin",
             "    #0;"]
    for index, (_, name) in enumerate(inputs):
        lines.append(f"    $fwrite(events, \"0 {index} %h\\n\", {scope}.{name});")
    lines.append("  end")
    for index, (_, name) in enumerate(inputs):
        lines.append(f"  always @({scope}.{name}) if (recording) $fwrite(events, \"%0d {index} %h\\n\", "
                     f"longint'($realtime * 1000.0), {scope}.{name});")
    lines += ["",
              "  // WINDOW",
              "  // The window opens when the write that clears the last lane counter is answered, which ends the",
              "  // bench's setup in both runs, and closes at the first counter read, which starts its checks. AXI",
              "  // outputs change on the rising edge of clk_cfg_out, so handshakes are read at the falling edge.",
              "  initial begin",
              "    do @(negedge tb.clk_cfg_out);",
              f"    while (!(tb.axi_awvalid && tb.axi_awready && tb.axi_awaddr == 13'h{LAST_COUNTER:03x}));",
              "    do @(negedge tb.clk_cfg_out);",
              "    while (!(tb.axi_bvalid && tb.axi_bready));",
              "    @(posedge tb.clk_cfg_out);",
              "    $display(\"WINDOW OPEN %0.3f\", $realtime);",
              "    do @(negedge tb.clk_cfg_out);",
              f"    while (!(tb.axi_arvalid && tb.axi_araddr >= 13'h{COUNTERS[0]:03x} "
              f"&& tb.axi_araddr < 13'h{COUNTERS[1]:03x}));",
              "    $display(\"WINDOW CLOSE %0.3f\", $realtime);",
              "    recording = 1'b0;",
              "    $fflush(events);",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def replay_harness(level, ports):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    lines = ["// Written by scripts/idle_power.py", "`timescale 1ps/1ps", "module replay_bench;"]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name}{' = 0' if direction == 'input' else ''};")
    lines.append("")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", "",
              "  string events_file;",
              "  longint open_ps;",
              "  longint close_ps;",
              "  longint now_ps = 0;",
              "  longint at_ps;",
              "  int port;",
              "  logic [63:0] value;",
              "  int events;",
              "",
              "  initial begin",
              "    if (!$value$plusargs(\"events=%s\", events_file) || !$value$plusargs(\"open_ps=%d\", open_ps)",
              "        || !$value$plusargs(\"close_ps=%d\", close_ps)) begin",
              "      $display(\"REPLAY NO ARGUMENTS\");",
              "      $finish;",
              "    end",
              "    events = $fopen(events_file, \"r\");",
              "    if (events == 0) begin",
              "      $display(\"REPLAY NO EVENTS\");",
              "      $finish;",
              "    end",
              "    fork",
              "      begin",
              "        #(open_ps);",
              "        $dumpfile(\"activity.vcd\");",
              "        $dumpvars(0, dut);",
              "      end",
              "    join_none",
              "    while ($fscanf(events, \"%d %d %h\\n\", at_ps, port, value) == 3) begin",
              "      if (at_ps > now_ps) begin",
              "        #(at_ps - now_ps);",
              "        now_ps = at_ps;",
              "      end",
              "      case (port)"]
    for index, (width, name) in enumerate(inputs):
        lines.append(f"        {index}: {name} = value[{width - 1}:0];")
    lines += ["        default: ;",
              "      endcase",
              "    end",
              "    if (close_ps > now_ps)",
              "      #(close_ps - now_ps);",
              "    $display(\"REPLAY DONE\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


# A data input changes in the same time step as the clock edge that drives it, after every flop has sampled,
# so in the replay it follows the edge by a picosecond rather than race it
def replay_events(captured, replayed, ports):
    inputs = [name for direction, _, name in ports if direction == "input"]
    events = []
    for number, line in enumerate(Path(captured).read_text().splitlines()):
        words = line.split()
        if len(words) != 3:
            raise CheckError(f"{captured}:{number + 1}: event not understood: {line}")
        at_ps, index = int(words[0]), int(words[1])
        clock = bool(CLOCK_PORT.match(inputs[index]))
        events.append((at_ps if clock or at_ps == 0 else at_ps + 1, 0 if clock else 1, number, line))
    events.sort()
    with open(replayed, "w") as stream:
        for at_ps, _, _, line in events:
            words = line.split()
            stream.write(f"{at_ps} {words[1]} {words[2]}\n")
    return len(events)


# BUILD

# A model is not built again when the same command has built it from the same files
def build(name, top, sources, options, work, timeout):
    obj = work / f"obj_{name}"
    command = ["verilator", "--main", "--exe", "--timing", "--threads", "1", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "--top-module", top, "-Itb", "--Mdir", str(obj), "-o", name] + options
    command += VERILATOR_WAIVERS + [str(path) for path in sources]
    stamp = "\n".join(command + [hashlib.sha1(Path(path).read_bytes()).hexdigest() for path in sources]) + "\n"
    stamp_file = obj / f"{name}.stamp"
    if (obj / name).is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp:
        return 0.0
    if stamp_file.is_file():
        stamp_file.unlink()
    seconds = run(command, work / f"{name}_verilate.log", timeout, cwd=ROOT)

    large = [path.with_suffix(".o").name for path in obj.glob(f"V{top}*.cpp") if path.stat().st_size > LARGE_SOURCE]
    makefile = obj / f"{name}.mk"
    makefile.write_text("# Written by scripts/idle_power.py\n"
                        f"include V{top}.mk\n"
                        "OPT_FAST = -O1\n"
                        "OPT_SLOW = -O0\n"
                        "OPT_GLOBAL = -O1\n"
                        + "".join(f"{object}: private OPT_FAST = -O0\n{object}: private VK_PCH_I_FAST =\n"
                                  for object in large))
    seconds += run(["make", "-j", str(THREADS), "-C", str(obj), "-f", makefile.name, "VM_PARALLEL_BUILDS=1"],
                   work / f"{name}_build.log", timeout)
    stamp_file.write_text(stamp)
    return seconds


def bench_sources(design, netlists):
    """The bench and the design, with the level's netlists in place of their RTL."""
    info = json.loads(design.read_text())
    replaced = set()
    for netlist in netlists:
        replaced.update(read_modules(netlist))
    files = []
    for name in info["files"]:
        path = ROOT / name
        defined = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.MULTILINE))
        if defined & replaced:
            continue
        files.append(path)
    return files + list(netlists) + [ROOT / name for name in info["bench"]["files"]]


def bench_plusargs(design, test):
    info = json.loads(design.read_text())
    for entry in info["bench"]["plusargs"]:
        if f"+test={test}" in entry.split():
            period = info["clocks"][0]["period_ns"]
            return entry.split() + [f"+period_ns={period}"]
    raise CheckError(f"{design.name} has no bench run +test={test}")


# SIMULATION

def capture(test, plusargs, work, timeout):
    folder = work / test
    folder.mkdir(parents=True, exist_ok=True)
    seconds = run([str(work / "obj_power_bench" / "power_bench")] + plusargs, folder / "bench.log", timeout,
                  cwd=folder)
    log = (folder / "bench.log").read_text()
    opened = re.search(r"^WINDOW OPEN (\S+)", log, flags=re.MULTILINE)
    closed = re.search(r"^WINDOW CLOSE (\S+)", log, flags=re.MULTILINE)
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS\s*$", log, flags=re.MULTILINE) else "BENCH FAIL"
    errors = len(re.findall(r"\bERROR\b", log))
    if not opened or not closed:
        raise CheckError(f"{test}: the bench never reached the end of its setup or the start of its checks, "
                         f"see {folder / 'bench.log'}")
    window = (round(float(opened.group(1)) * 1000), round(float(closed.group(1)) * 1000))
    return {"test": test, "seconds": seconds, "window": window, "verdict": verdict, "errors": errors,
            "folder": folder}


def replay(result, ports, work, timeout):
    folder = result["folder"]
    count = replay_events(folder / "events.txt", folder / "replay_events.txt", ports)
    dump = folder / "activity.vcd"
    if dump.exists():
        dump.unlink()
    open_ps, close_ps = result["window"]
    seconds = run([str(work / "obj_replay_bench" / "replay_bench"), "+events=replay_events.txt",
                   f"+open_ps={open_ps}", f"+close_ps={close_ps}"], folder / "replay.log", timeout, cwd=folder)
    if "REPLAY DONE" not in (folder / "replay.log").read_text():
        raise CheckError(f"{result['test']}: the replay did not reach the end of the window, "
                         f"see {folder / 'replay.log'}")
    if not dump.is_file():
        raise CheckError(f"{result['test']}: the replay wrote no activity dump")
    result.update({"events": count, "replay_seconds": seconds, "dump": dump})
    return result


# POWER

def power_script(odb, spef, dump, scope, sdc, report):
    lines = ["# Written by scripts/idle_power.py", f"read_db {{{odb}}}", f"read_liberty {{{STDCELL_LIBERTY}}}"]
    lines += [f"read_liberty {{{path}}}" for path in SRAM_LIBERTY]
    lines.append(f"read_sdc {{{sdc}}}")
    if spef == "placement":
        lines += [f"source {{{PLATFORM_RC}}}", "estimate_parasitics -placement"]
    else:
        lines.append(f"read_spef {{{spef}}}")
    lines += [f"read_vcd -scope {scope} {{{dump}}}",
              f"report_activity_annotation > {{{report}.annotation}}",
              f"report_power > {{{report}}}"]
    return "\n".join(lines) + "\n"


def read_power(report):
    """Standard-cell power in mW from report_power: every group but macros and pads."""
    groups = {}
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if len(words) >= 6 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
            groups[words[0]] = [float(value) for value in words[1:5]]
    if "Sequential" not in groups or "Combinational" not in groups:
        raise CheckError(f"no power groups in {report}")
    cells = [sum(groups.get(name, [0.0] * 4)[column] for name in ("Sequential", "Combinational", "Clock"))
             for column in range(4)]
    return {"internal": cells[0] * 1e3, "switching": cells[1] * 1e3, "leakage": cells[2] * 1e3,
            "total": cells[3] * 1e3}


def read_annotation(report):
    text = Path(report).read_text()
    annotated = 0
    total = 0
    for match in re.finditer(r"^\s*(vcd|unannotated|constant|input|clock|propagated|user|default)\s+(\d+)",
                             text, flags=re.MULTILINE):
        if match.group(1) == "vcd":
            annotated += int(match.group(2))
        total += int(match.group(2))
    return 100.0 * annotated / total if total else 0.0


def analyse(name, odb, spef, dump, scope, sdc, work, timeout):
    script = work / f"{name}.tcl"
    report = work / f"{name}.rpt"
    script.write_text(power_script(odb, spef, dump, scope, sdc, report))
    seconds = run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / f"{name}.log", timeout)
    power = read_power(report)
    power["annotated_pct"] = read_annotation(f"{report}.annotation")
    power["seconds"] = seconds
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rtr_port", "rtr_top"], default="rtr_port")
    parser.add_argument("--odb", help="the level's database (default: 6_final.odb)")
    parser.add_argument("--spef", help="its parasitics, or 'placement' to estimate them (default: 6_final.spef)")
    parser.add_argument("--port-odb", help="at the top: the partition's database")
    parser.add_argument("--port-spef", help="at the top: the partition's parasitics, or 'placement'")
    parser.add_argument("--design", help="design file naming the bench and its runs (default: designs/rtr_top.json)")
    parser.add_argument("--sdc", help="the level's constraints (default: constraints/LEVEL.func.sdc)")
    parser.add_argument("--work", help="build folder for the bench, dumps and reports")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for each tool run")
    args = parser.parse_args()

    level_results = results(args.level)
    port_results = results("rtr_port")
    odb = Path(args.odb or level_results / "6_final.odb").absolute()
    spef = args.spef or str(level_results / "6_final.spef")
    port_odb = Path(args.port_odb or port_results / "6_final.odb").absolute()
    port_spef = args.port_spef or str(port_results / "6_final.spef")
    work = Path(args.work or ROOT / "build" / "checks_sim" / f"power_{args.level}").absolute()
    work.mkdir(parents=True, exist_ok=True)

    print(f"database {odb}, parasitics {spef}")
    if args.level == "rtr_top":
        print(f"partition database {port_odb}, parasitics {port_spef}")
    problems = []
    try:
        problems = check(args, odb, spef, port_odb, port_spef, work)
    except CheckError as error:
        problems = [str(error)]
    except Exception as error:
        problems = [f"crash: {type(error).__name__}: {error}"]

    for problem in problems:
        print(f"error: {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


def check(args, odb, spef, port_odb, port_spef, work):
    problems = []
    for path in [odb] + ([port_odb] if args.level == "rtr_top" else []):
        if not path.is_file():
            raise CheckError(f"no database {path}")
    for path in [spef] + ([port_spef] if args.level == "rtr_top" else []):
        if path != "placement" and not Path(path).is_file():
            raise CheckError(f"no parasitics {path}")
    design = Path(args.design or ROOT / "designs" / "rtr_top.json").absolute()
    if not design.is_file():
        raise CheckError(f"no design file {design}")

    # NETLISTS
    if args.level == "rtr_port":
        netlists = [netlist_file(odb, work, args.timeout)]
        scope = "tb.dut.u_port0"
    else:
        netlists = [netlist_file(odb, work, args.timeout), netlist_file(port_odb, work, args.timeout)]
        scope = "tb.dut"
    modules = read_modules(netlists[0])
    if args.level not in modules:
        raise CheckError(f"no module {args.level} in {netlists[0]}")
    ports = modules[args.level]["ports"]
    cells = verilator_cells(work)

    # BENCH RUNS
    (work / "power_bench.sv").write_text(capture_harness(scope, ports))
    sources = [work / "power_bench.sv"] + bench_sources(design, netlists) + cells
    seconds = build("power_bench", "power_bench", sources, [], work, args.timeout)
    print(f"bench built in {seconds:.0f} s" if seconds else "bench unchanged since its last build")
    tests = ["idle", "workload"]
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda test: capture(test, bench_plusargs(design, test), work, args.timeout), tests))
    for result in runs:
        start, end = result["window"]
        print(f"{result['test']}: {result['verdict']} with {result['errors']} errors, window {start / 1000:.0f} "
              f"to {end / 1000:.0f} ns, simulated in {result['seconds']:.0f} s")
        print(f"FIGURE {result['test']}_window_ns {(end - start) / 1000:.0f}")
        if result["verdict"] != "BENCH PASS":
            problems.append(f"the bench's {result['test']} run fails, so its activity is not the run's")

    # REPLAY
    # OpenSTA's VCD reader takes the code after a real value for a time when it starts with '#', so the SRAM
    # model, whose only reals are its access times, is left untraced
    (work / "replay_bench.sv").write_text(replay_harness(args.level, ports))
    (work / "replay_tracing.vlt").write_text("// Written by scripts/idle_power.py\n"
                                             "`verilator_config\n"
                                             "tracing_off -file \"*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v\"\n")
    sources = [work / "replay_tracing.vlt", work / "replay_bench.sv"] + netlists + cells
    seconds = build("replay_bench", "replay_bench", sources, ["--trace", "--trace-underscore"], work,
                    args.timeout)
    print(f"replay built in {seconds:.0f} s" if seconds else "replay unchanged since its last build")
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda result: replay(result, ports, work, args.timeout), runs))
    for result in runs:
        print(f"{result['test']}: {result['events']} input events replayed in {result['replay_seconds']:.0f} s")

    # POWER
    sdc = Path(args.sdc or ROOT / "constraints" / f"{args.level}.func.sdc").absolute()
    jobs = []
    for result in runs:
        root = "replay_bench/dut"
        if args.level == "rtr_port":
            jobs.append((result["test"], f"{result['test']}_rtr_port", odb, spef, result["dump"], root, sdc))
        else:
            jobs.append((result["test"], f"{result['test']}_rtr_top", odb, spef, result["dump"], root, sdc))
            for partition in range(PARTITIONS):
                jobs.append((result["test"], f"{result['test']}_u_port{partition}", port_odb, port_spef,
                             result["dump"], f"{root}/u_port{partition}",
                             ROOT / "constraints" / "rtr_port.func.sdc"))
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        powers = list(pool.map(lambda job: (job[0], job[1], analyse(job[1], *job[2:], work, args.timeout)), jobs))

    totals = {}
    for test, name, power in powers:
        print(f"{name}: {power['total']:.3f} mW standard cells (internal {power['internal']:.3f}, switching "
              f"{power['switching']:.3f}, leakage {power['leakage']:.4f}), {power['annotated_pct']:.1f}% of "
              f"pins from the dump")
        total = totals.setdefault(test, {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
        for key in total:
            total[key] += power[key]
    lowest = min(power["annotated_pct"] for _, _, power in powers)
    if lowest < ANNOTATED_PCT:
        problems.append(f"only {lowest:.1f}% of the pins take their activity from the dump, under {ANNOTATED_PCT:g}%")
    for test in tests:
        print(f"FIGURE {test}_cell_power_mw {totals[test]['total']:.3f}")
    ratio = 100.0 * totals["idle"]["total"] / totals["workload"]["total"]
    print(f"FIGURE annotated_pct {lowest:.1f}")
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    if ratio > LIMIT_PCT:
        problems.append(f"idle power is {ratio:.1f}% of the workload's, over {LIMIT_PCT:g}%")
    return problems


if __name__ == "__main__":
    sys.exit(main())
