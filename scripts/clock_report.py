#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

from flat_timing import CORNERS, ROOT, CannotRun, design_tcl, figure, run_sta, verdict
from spare_table import is_spare

COLUMNS = ["level", "sink", "reason", "slow_ns", "typ_ns", "fast_ns"]
PLAN_COLUMN = {"slow": "slow_ns", "typ": "typ_ns", "fast": "fast_ns"}

# A cell that Yosys mapped from a register is named after it, such as head_q[3]$_DFFE_PN0P_
YOSYS_CELL = re.compile(r"(.+)\$_[A-Z][A-Z0-9]*(?:_[A-Z0-9]+)*_")

# LIMITS
INSERTION_NS = 5.1
CORE_SKEW_NS = 0.6
LANE_SKEW_NS = 0.5
PLAN_TOLERANCE_NS = 0.15
EARLIEST_OFFSET_NS = -1.5
LATEST_OFFSET_NS = 1.2

# Each register and SRAM clock pin with the latest arrival of its active edge, less the edge's time at the source.
# A pin on the source path of a generated clock, such as a divider's clock pin, is named with the clocks it makes.
SINKS = r"""
# SINK ARRIVALS
sta::worst_slack_cmd max
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q" || [$edge role] eq "Latch En to Q"} {
      set active [expr {[[lindex [$edge timing_arcs] 0] from_edge_name] eq "fall" ? "fall" : "rise"}]
      break
    }
  }
  $edges finish
  return $active
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set clocked 0
  set paths [$vertex path_iterator [active_edge $vertex] max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock mark kind]} {
      incr clocked
      if {$kind eq "ideal"} { puts "RESULT ideal $clock $name"; continue }
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {![dict exists $latest $clock] || $latency > [dict get $latest $clock]} { dict set latest $clock $latency }
    } elseif {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(genclk\) .* -to \{([^\}]+)\}} $tag -> clock generated]} {
      incr clocked
      puts "RESULT source $clock $generated $name"
    }
  }
  $paths finish
  dict for {clock latency} $latest { puts "RESULT sink $clock [format %.4f [expr {$latency * 1e9}]] $name" }
  if {!$clocked} { puts "RESULT unclocked $name" }
}
"""


def read_schedule(path, levels):
    """The rows of the table as (line, level, sink, offsets by corner), and its faults.
    Fields are split at every comma, as the flow's reader does, so a reason holds no comma."""
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table, quoting=csv.QUOTE_NONE))
    except OSError as error:
        raise CannotRun(f"skew schedule: {error}")
    if not rows or rows[0] != COLUMNS:
        raise CannotRun(f"{path}: the header must be {','.join(COLUMNS)}")
    entries = []
    faults = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            faults.append(f"{path} line {number}: {len(row)} fields for {len(COLUMNS)}; a reason may hold no comma")
            continue
        entry = dict(zip(COLUMNS, (field.strip() for field in row)))
        where = f"{path} line {number} ({entry['sink']})"
        if entry["level"] not in levels:
            faults.append(f"{where}: level {entry['level']!r} is neither {' nor '.join(levels)}")
            continue
        if not re.fullmatch(r"\S+/[^\s/]+", entry["sink"]):
            faults.append(f"{where}: the sink must be a register or instance name and its clock pin")
            continue
        if not entry["reason"]:
            faults.append(f"{where}: no reason")
        offsets = {}
        for corner, column in PLAN_COLUMN.items():
            try:
                offsets[corner] = float(entry[column])
            except ValueError:
                faults.append(f"{where}: {column} {entry[column]!r} is not a number")
                continue
            if not EARLIEST_OFFSET_NS <= offsets[corner] <= LATEST_OFFSET_NS:
                faults.append(f"{where}: {column} {offsets[corner]} lies outside {EARLIEST_OFFSET_NS} to +{LATEST_OFFSET_NS} ns")
        if entry["sink"].endswith("/A_CLK") and any(offset > 0 for offset in offsets.values()):
            faults.append(f"{where}: an SRAM port A clock is scheduled late, against the port's input hold")
        if len(offsets) == len(PLAN_COLUMN):
            entries.append((number, entry["level"], entry["sink"], offsets))
    return entries, faults


def pin_names(pins):
    """Clock pins by each name a schedule row may give them: the cell's own, and the register's for a Yosys cell."""
    names = {}
    for pin in pins:
        cell, _, terminal = pin.rpartition("/")
        names.setdefault(pin, []).append(pin)
        mapped = YOSYS_CELL.fullmatch(cell)
        if mapped:
            names.setdefault(f"{mapped.group(1)}/{terminal}", []).append(pin)
    return names


def resolve_schedule(entries, level, copies, pins, clock):
    """Planned offsets by clock pin at the level, and the rows that name no pin or several.
    At the top, a partition's row stands for each of its copies."""
    names = pin_names(pins)
    plan = {}
    faults = []
    scheduled_on = {}
    for number, entry_level, sink, offsets in entries:
        if entry_level == level:
            prefixes = [""]
        elif copies:
            prefixes = [f"{copy}/" for copy in copies]
        else:
            continue
        for prefix in prefixes:
            found = names.get(prefix + sink, [])
            if not found:
                faults.append(f"scheduled sink {prefix + sink} is no {clock} sink: no register or SRAM clock pin "
                              f"has that name (line {number})")
            elif len(found) > 1:
                faults.append(f"scheduled sink {prefix + sink} matches {len(found)} clock pins: "
                              f"{', '.join(sorted(found))} (line {number})")
            elif found[0] in plan:
                faults.append(f"scheduled sink {found[0]} is scheduled on lines {scheduled_on[found[0]]} and {number}")
            else:
                plan[found[0]] = offsets
                scheduled_on[found[0]] = number
    return plan, faults


def main():
    parser = argparse.ArgumentParser(description="clk_core insertion, skew and the skew schedule, flat in sta, one session a corner")
    parser.add_argument("--level", default="rtr_top", help="the top level or the block, timed from its own ports")
    parser.add_argument("--top-level", default="rtr_top")
    parser.add_argument("--netlist", help="default: the level's sign-off netlist")
    parser.add_argument("--spef", help="default: the level's sign-off parasitics; {corner} stands for the corner's Liberty name")
    parser.add_argument("--sdc", help="default: the level's functional constraints")
    parser.add_argument("--block", default="rtr_port", help="module of the hardened partitions inside the top")
    parser.add_argument("--block-netlist", default="build/signoff/rtr_port/layout/final.v")
    parser.add_argument("--block-spef", default="build/signoff/rtr_port/parasitics/{corner}.spef")
    parser.add_argument("--block-sdc", default="constraints/rtr_port.func.sdc")
    parser.add_argument("--schedule", default="constraints/skew_schedule.csv")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--core-clock", default="clk_core")
    parser.add_argument("--lane-clocks", default=r"rx_clk\d*", help="regular expression for the lane clocks")
    parser.add_argument("--out", default="build/checks/clock_report", help="folder for the sessions' scripts and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    os.chdir(ROOT)
    netlist = args.netlist or f"build/signoff/{args.level}/layout/final.v"
    spef = args.spef or f"build/signoff/{args.level}/parasitics/{{corner}}.spef"
    sdc = args.sdc or f"constraints/{args.level}.func.sdc"
    levels = (args.top_level, args.block)
    if args.level not in levels:
        parser.error(f"--level must be {args.top_level} or {args.block}")
    block = None
    if args.level == args.top_level:
        block = {"module": args.block, "netlist": args.block_netlist, "spef": args.block_spef, "sdc": args.block_sdc}
    out = Path(args.out).resolve() / args.level

    failures = []
    try:
        entries, faults = read_schedule(args.schedule, levels)
    except CannotRun as error:
        entries, faults = [], [str(error)]
    failures += faults
    figure("scheduled_rows", len(entries))

    core = args.core_clock
    plan = None
    source_arrivals = {}
    for corner in args.corners:
        name = f"{args.level}_{corner}"
        try:
            script, notes = design_tcl(args.level, netlist, spef, sdc, corner, block)
            results = run_sta(script + SINKS, out, name, args.threads, args.timeout)
        except CannotRun as error:
            failures.append(f"{corner}: {error}")
            continue

        # ARRIVALS BY CLOCK
        latencies = {}
        sources = {}
        pins = set()
        ideal = []
        unclocked = []
        for key, value in results:
            if key == "sink":
                clock, latency, pin = value.split(" ", 2)
                latencies.setdefault(clock, {})[pin] = float(latency)
                pins.add(pin)
            elif key == "source":
                clock, generated, pin = value.split(" ", 2)
                if clock == core:
                    sources.setdefault(pin, set()).add(generated)
                pins.add(pin)
            elif key == "ideal":
                ideal.append(value)
                pins.add(value.split(" ", 1)[1])
            elif key == "unclocked":
                unclocked.append(value)
                pins.add(value)
            elif key == "unannotated" and value != "0":
                failures.append(f"{corner}: {value} loaded nets without parasitics")
        # Spare flops have their clock pin tied low, so that a fix can connect it, and stay out of every figure
        spares = [pin for pin in unclocked if is_spare(pin.rpartition("/")[0])]
        unclocked = [pin for pin in unclocked if pin not in spares]
        if spares:
            print(f"{corner} {len(spares)} spare flops left out, their clock pins tied low")
        for arrival in ideal:
            print(f"{corner} ideal arrival of {arrival}")
        if ideal:
            failures.append(f"{corner}: {len(ideal)} clock arrivals are ideal, not propagated")
        for pin in unclocked:
            print(f"{corner} unclocked {pin}: reached by no clock")
        if unclocked:
            failures.append(f"{corner}: no clock reaches {len(unclocked)} of the register clock pins")

        # SCHEDULE ROWS TO PINS
        if plan is None:
            copies = [value for key, value in results if key == "copy"]
            plan, faults = resolve_schedule(entries, args.level, copies, pins, core)
            failures += faults

        core_sinks = latencies.get(core, {})
        if not core_sinks:
            failures.append(f"{corner}: {core} reaches no register or SRAM clock pin")
            continue

        # TREE SOURCES
        # A register that makes a generated clock from clk_core is the root of that clock's tree, not a data sink
        tree_sources = {pin: sorted(generated) for pin, generated in sources.items() if pin in core_sinks}
        for pin, generated in tree_sources.items():
            source_arrivals.setdefault(pin, (generated, {}))[1][corner] = core_sinks[pin]

        # UNSCHEDULED SINKS
        missing = sorted(sink for sink in plan if sink not in core_sinks)
        failures += [f"{corner}: scheduled sink {sink} is no {core} sink" for sink in missing]
        unscheduled = {pin: latency for pin, latency in core_sinks.items() if pin not in plan and pin not in tree_sources}
        scheduled = len([pin for pin in core_sinks if pin in plan])
        print(f"{corner} {core} {len(core_sinks)} sinks: {len(unscheduled)} unscheduled, {scheduled} scheduled, "
              f"{len(tree_sources)} tree sources")
        if not unscheduled:
            failures.append(f"{corner}: every {core} sink is scheduled")
            continue
        mean = sum(unscheduled.values()) / len(unscheduled)
        earliest = min(unscheduled, key=unscheduled.get)
        latest = max(unscheduled, key=unscheduled.get)
        skew = unscheduled[latest] - unscheduled[earliest]
        figure(f"{core}_sinks_{corner}", len(core_sinks))
        figure(f"{core}_scheduled_sinks_{corner}", scheduled)
        figure(f"{core}_tree_sources_{corner}", len(tree_sources))
        figure(f"{core}_mean_{corner}_ns", f"{mean:.3f}")
        figure(f"{core}_skew_{corner}_ns", f"{skew:.3f}")
        print(f"{corner} {core} earliest {unscheduled[earliest]:.3f} ns at {earliest}")
        print(f"{corner} {core} latest {unscheduled[latest]:.3f} ns at {latest}")
        if skew > CORE_SKEW_NS:
            failures.append(f"{corner}: {core} skew {skew:.3f} ns among unscheduled sinks is over {CORE_SKEW_NS} ns")

        # INSERTION AND MEAN
        if corner == "slow":
            insertion_pin = max(core_sinks, key=core_sinks.get)
            insertion = core_sinks[insertion_pin]
            figure(f"{core}_insertion_ns", f"{insertion:.3f}")
            figure(f"{core}_mean_ns", f"{mean:.3f}")
            print(f"{corner} {core} insertion {insertion:.3f} ns at {insertion_pin}")
            if insertion > INSERTION_NS:
                failures.append(f"{corner}: {core} insertion {insertion:.3f} ns at {insertion_pin} is over {INSERTION_NS} ns")
            # The mean leaves room for the latest planned offset and the plan's tolerance under the insertion limit
            latest_offset = max([offsets["slow"] for _, _, _, offsets in entries] + [0.0])
            mean_budget = INSERTION_NS - PLAN_TOLERANCE_NS - latest_offset
            figure(f"{core}_mean_budget_ns", f"{mean_budget:.3f}")
            if mean > mean_budget:
                failures.append(f"{corner}: mean {core} arrival {mean:.3f} ns is over the {mean_budget:.3f} ns budget")

        # LANE DOMAINS
        lanes = sorted(clock for clock in latencies if re.fullmatch(args.lane_clocks, clock))
        if not lanes:
            failures.append(f"{corner}: no clock matches {args.lane_clocks}")
        for lane in lanes:
            arrivals = latencies[lane].values()
            lane_skew = max(arrivals) - min(arrivals)
            figure(f"{lane}_skew_{corner}_ns", f"{lane_skew:.3f}")
            if lane_skew > LANE_SKEW_NS:
                failures.append(f"{corner}: {lane} skew {lane_skew:.3f} ns is over {LANE_SKEW_NS} ns")

        # SCHEDULED SINKS
        worst = 0.0
        for sink in sorted(set(plan) & set(core_sinks)):
            offset = core_sinks[sink] - mean
            planned = plan[sink][corner]
            worst = max(worst, abs(offset - planned))
            print(f"{corner} scheduled {sink} planned {planned:+.3f} measured {offset:+.3f} ns")
            if abs(offset - planned) > PLAN_TOLERANCE_NS:
                failures.append(f"{corner}: {sink} arrives {offset:+.3f} ns from the mean, planned {planned:+.3f} ns")
        figure(f"schedule_worst_error_{corner}_ns", f"{worst:.3f}")

    # TREE SOURCES BY CORNER
    for pin, (generated, arrivals) in sorted(source_arrivals.items()):
        times = ", ".join(f"{corner} {arrival:.3f}" for corner, arrival in arrivals.items())
        print(f"{core} tree source {pin} arrives {times} ns; left out of the unscheduled {core} sinks as the register "
              f"that makes {' and '.join(generated)} from {core}")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
