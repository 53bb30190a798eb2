#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import CORNERS, ROOT, SRAMS, CannotRun, design_tcl, existing, figure, liberty_files, run_sta, verdict

MARGIN_NS = 0.2
STEP_NS = 0.05
PORTS = ["xp_gnt", "tbl_live", "tbl_valid", "tbl_wr_addr", "tbl_wr_data", "tbl_wr_en", "scan_in", "rx_sym"]
COLUMNS = ["mode", "partition", "port", "clock", "reference", "present_ns", "arrival_ns", "reference_ns", "mean_ns",
           "registers", "launch", "startpoint", "hold_ns", "hold_endpoint"]


# PRESENT BUDGETS
# The block's own SDC, read on its netlist and written back by sta, gives every port's min input delay bit by bit

def present_tcl(block, netlist, sdc, corner, written):
    lines = ["# LIBRARIES"] + [f"read_liberty {path}" for path in liberty_files(corner)]
    lines += ["\n# NETLIST", f"read_verilog {existing(netlist, 'block netlist')}", f"link_design {block}"]
    lines += ["\n# CONSTRAINTS", "set ::clock_tree_built 1", f"cd {ROOT}", f"read_sdc {existing(sdc, 'block SDC')}",
              f"write_sdc -no_timestamp {written}"]
    return "\n".join(lines) + "\n"


def port_names(command):
    """Ports of every get_ports in a command, in braces or bare."""
    names = []
    for braced, bare in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]\[{}]+))\]", command):
        names += (braced or bare).split()
    return names


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_budgets(text, bases, source="SDC"):
    """({clock: port}, {port: (clock, reference, min delay)}) from written SDC. A budget with a reference pin counts
    from the mean arrival of its clock, one without from the clock's edge at its port."""
    text = re.sub(r"\\\n", " ", text)
    clock_ports = {}
    found = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name\s+\{?([^\s}]+)\}?", line)
            ports = port_names(line)
            if name and len(ports) == 1:
                clock_ports[name.group(1)] = ports[0]
            continue
        if words[0] != "set_input_delay" or "-max" in words:
            continue
        clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^\s}\]]+)\}?\]", line)
        try:
            delay = float(words[1])
        except (IndexError, ValueError):
            raise CannotRun(f"{source}: unreadable line '{line}'")
        if not clock:
            raise CannotRun(f"{source}: no clock in '{line}'")
        if "-clock_fall" in words:
            raise CannotRun(f"{source}: a budget from the falling edge has no rule here: '{line}'")
        reference = "mean" if "-reference_pin" in words else "edge"
        for port in port_names(line):
            if base_name(port) not in bases:
                continue
            budget = (clock.group(1), reference, delay)
            if port in found and found[port][:2] != budget[:2]:
                raise CannotRun(f"{source}: {port} has budgets from {found[port][0]} and {budget[0]}")
            if port not in found or delay < found[port][2]:
                found[port] = budget
    for port, (clock, _, _) in found.items():
        if clock not in clock_ports:
            raise CannotRun(f"{source}: the budget of {port} counts from {clock}, which is created on no port")
    missing = [base for base in bases if not any(base_name(port) == base for port in found)]
    if missing:
        raise CannotRun(f"{source}: no min input delay on {', '.join(missing)}")
    return clock_ports, found


def port_groups(budgets, bases):
    """{port: group}. A port's bits form one group, or one group a clock where their budgets count from different
    clocks, such as the scan chains of the three trees."""
    groups = {}
    for base in bases:
        bits = sorted({port for ports in budgets.values() for port in ports if base_name(port) == base}, key=bit_order)
        signatures = {port: tuple(sorted((mode, ports.get(port)) for mode, ports in budgets.items() if port in ports))
                      for port in bits}
        if len(set(signatures.values())) == 1:
            groups.update({port: base for port in bits})
            continue
        for signature in sorted(set(signatures.values())):
            members = [port for port in bits if signatures[port] == signature]
            indices = ",".join(re.search(r"\[(\d+)\]$", port).group(1) for port in members)
            groups.update({port: f"{base}[{indices}]" for port in members})
    return groups


def bit_order(port):
    index = re.search(r"\[(\d+)\]$", port)
    return (base_name(port), int(index.group(1)) if index else -1)


# FLAT SESSION

# The top's sign-off reads the partitions as macros, so the mean arrival behind its own port budgets covers the top's
# registers alone. Here every copy's registers are kept out of that mean as well, each time the SDC sources the helper.
TOP_REFERENCE = r"""
# TOP BUDGETS
proc own_registers {command code result operation} {
  if {![string match {*sdc.tcl*} $command] || [info commands ::clock_arrival::latencies] eq ""} return
  if {[info commands ::clock_arrival::flat_latencies] ne ""} { rename ::clock_arrival::flat_latencies {} }
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [flat_latencies $skip] {
      dict for {pin corners} $pins {
        if {[lindex [split [sta::get_full_name $pin] /] 0] ni $::copies} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
trace add execution source leave own_registers
"""

ARRIVALS = r"""
# PORT ARRIVALS
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
sta::worst_slack_cmd min
foreach label [lsort [array names ::clock_arrival::chosen]] { puts "RESULT top_reference [string map {, { }} $label]" }

proc inside {copy name} {
  set net [[sta::get_port_pin_error pin $copy/$name] net]
  if {$net eq "NULL"} { return {} }
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string first "$copy/" [get_full_name $pin]] == 0} { lappend found $pin }
  }
  $pins finish
  return $found
}

# CLOCK MEANS
# Each copy's registers of a clock with the helper's own latencies, macros left out as sign-off leaves them out
set measure [expr {[info commands ::clock_arrival::flat_latencies] ne "" ? "flat_latencies" : "latencies"}]
set latencies [::clock_arrival::$measure {@SKIP@}]
foreach copy $copies {
  foreach port {@CLOCK_PORTS@} {
    set clock [copy_clock $copy $port]
    set pins {}
    set times {}
    if {[dict exists $latencies $clock]} {
      dict for {pin corners} [dict get $latencies $clock] {
        if {[string first "$copy/" [get_full_name $pin]] != 0} continue
        lappend pins $pin
        lappend times [lindex [dict values $corners] 0]
      }
    }
    if {![llength $times]} {
      puts "RESULT no_registers $copy $port $clock"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set nearest {}
    foreach pin $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock]} continue
      set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
      if {$nearest eq "" || $off < [lindex $nearest 0]} { set nearest [list $off $pin] }
    }
    set early NaN
    set nearest_name none
    if {$nearest ne ""} {
      set nearest_name [get_full_name [lindex $nearest 1]]
      dict for {key time} [::clock_arrival::edges [lindex [[lindex $nearest 1] vertices] 0] rise min] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { set early [ns $time] }
      }
    }

    # The clock's arrival at the copy's pin, midway between early and late as the helper takes it
    set at_pin {}
    foreach load [inside $copy $port] {
      set found [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise 1]
      if {[dict exists $found $clock]} { lappend at_pin [lindex [dict values [dict get $found $clock]] 0] }
    }
    set at_pin [expr {[llength $at_pin] ? [ns [tcl::mathfunc::min {*}$at_pin]] : "NaN"}]
    puts "RESULT clock $copy $port $clock [ns $mean] [llength $times] $at_pin $nearest_name $early"
  }
}

# EARLIEST DATA
# Only arrivals launched by a clock that has a hold check through the pin count
foreach copy $copies {
  foreach port {@DATA_PORTS@} {
    set ends [find_timing_paths -path_delay min -through [sta::get_port_pin_error pin $copy/$port] \
      -group_path_count 100000 -endpoint_path_count 4]
    set launches {}
    set worst {}
    foreach end $ends {
      set launch [get_property $end startpoint_clock]
      if {$launch ne "NULL" && $launch ne ""} { lappend launches [get_name $launch] }
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end endpoint]]]
      }
    }

    set earliest {}
    set ignored {}
    foreach load [inside $copy $port] {
      set vertex [lindex [$load vertices] 0]
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) [v^] (.*)$} [$path tag] -> clock rest]} continue
          if {[string match "(clock*" $rest]} continue
          if {$clock ni $launches} {
            if {$clock ni $ignored} { lappend ignored $clock }
            continue
          }
          set arrival [$path arrival]
          if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $clock [get_full_name [[$path start_path] pin]]]
          }
        }
        $paths finish
      }
    }

    if {$earliest eq ""} {
      puts "RESULT unreached $copy $port [llength $ends]"
    } else {
      lassign $earliest arrival clock start
      puts "RESULT arrival $copy $port [ns $arrival] $clock $start"
    }
    if {$worst ne ""} { puts "RESULT hold $copy $port [format %.4f [lindex $worst 0]] [lindex $worst 1]" }
    foreach clock $ignored { puts "RESULT ignored $copy $port $clock" }
  }
}
"""


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def flat_script(args, mode, clock_ports, ports):
    block = {"module": args.block, "netlist": args.block_netlist, "spef": args.block_spef,
             "sdc": args.block_sdc.format(mode=mode)}
    script, notes = design_tcl(args.top, args.netlist, args.spef, args.sdc.format(mode=mode), args.corner, block)
    if args.top_reference == "own":
        marker = "\n# CONSTRAINTS\n"
        if marker not in script:
            raise CannotRun("flat_timing's design script has no CONSTRAINTS section for the top's references")
        script = script.replace(marker, TOP_REFERENCE + marker, 1)
    script += (ARRIVALS.replace("@SKIP@", tcl_list(list(SRAMS) + [args.block]))
               .replace("@CLOCK_PORTS@", tcl_list(sorted(set(clock_ports))))
               .replace("@DATA_PORTS@", tcl_list(ports)))
    return script, notes


def measure_mode(args, mode, work):
    """Measurements of one mode, as rows of COLUMNS, and the session's notes."""
    threads = max(1, args.threads // len(args.modes))
    written = work / f"present_{mode}.sdc"
    written.unlink(missing_ok=True)
    run_sta(present_tcl(args.block, args.block_netlist, args.block_sdc.format(mode=mode), args.corner, written),
            work, f"present_{mode}", threads, args.timeout)
    clock_ports, budgets = read_budgets(existing(written, "written block SDC").read_text(), args.ports, written.name)
    ports = sorted(budgets, key=bit_order)
    used = {clock_ports[clock] for clock, _, _ in budgets.values()}
    script, notes = flat_script(args, mode, used, ports)
    results = run_sta(script, work, f"flat_{mode}", threads, args.timeout)

    copies, clocks, arrivals, holds, ignored = [], {}, {}, {}, {}
    messages = [f"{mode} note: {note}" for note in notes]
    for key, value in results:
        words = value.split()
        if key == "copy":
            copies.append(value)
        elif key == "unannotated" and value != "0":
            raise CannotRun(f"{mode}: {value} loaded nets without parasitics")
        elif key == "top_reference":
            messages.append(f"{mode} top budget of {words[0]} counts from {words[1]}")
            if args.top_reference == "own" and words[1].split("/")[0] in copies:
                raise CannotRun(f"{mode}: the top's budget of {words[0]} counts from {words[1]}, inside a partition")
        elif key == "no_registers":
            raise CannotRun(f"{mode}: {words[2]} reaches no register of {words[0]} through its {words[1]} pin")
        elif key == "clock":
            copy, port, clock, mean, count, at_pin, nearest, early = words
            clocks[(copy, port)] = {"clock": clock, "mean": float(mean), "registers": int(count),
                                    "at_pin": float(at_pin), "nearest": nearest, "early": float(early)}
        elif key == "arrival":
            copy, port, arrival, launch, start = words
            arrivals[(copy, port)] = (float(arrival), launch, start)
        elif key == "hold":
            holds[(words[0], words[1])] = (float(words[2]), words[3])
        elif key == "ignored":
            ignored.setdefault((words[2], base_name(words[1])), []).append(f"{words[0]}/{words[1]}")
    for (clock, base), pins in sorted(ignored.items()):
        example = pins[0] + (" and others" if len(pins) > 1 else "")
        messages.append(f"{mode}: arrivals of {clock} left out at {len(pins)} {base} pins ({example}), "
                        f"no hold check through them")
    if not copies:
        raise CannotRun(f"{mode}: the session named no copy of {args.block}")

    rows = []
    for copy in copies:
        for port in ports:
            clock, reference, present = budgets[port]
            timing = clocks.get((copy, clock_ports[clock]))
            if timing is None:
                raise CannotRun(f"{mode}: no clock figures for {copy}/{clock_ports[clock]}")
            reference_ns = timing["mean"] if reference == "mean" else timing["at_pin"]
            if math.isnan(reference_ns):
                raise CannotRun(f"{mode}: {timing['clock']} reaches no leaf pin inside {copy} from its "
                                f"{clock_ports[clock]} pin")
            arrival = arrivals.get((copy, port))
            hold = holds.get((copy, port), (None, ""))
            rows.append({"mode": mode, "partition": copy, "port": port, "clock": clock, "reference": reference,
                         "present_ns": present, "arrival_ns": arrival[0] if arrival else None,
                         "reference_ns": reference_ns, "mean_ns": timing["mean"], "registers": timing["registers"],
                         "launch": arrival[1] if arrival else "", "startpoint": arrival[2] if arrival else "",
                         "hold_ns": hold[0], "hold_endpoint": hold[1]})
    means = [{"mode": mode, "partition": copy, "pin": port, **timing}
             for (copy, port), timing in sorted(clocks.items())]
    return rows, means, messages


# DERIVATION

def round_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 6)


def derive(rows, bases, margin=MARGIN_NS, step=STEP_NS):
    """One entry a port group and budget kind: the earliest arrival over partitions, bits and modes, and the budget
    it gives. Modes merge where their budgets count from the same kind of reference with the same delay."""
    budgets = {}
    for row in rows:
        if base_name(row["port"]) not in bases:
            raise CannotRun(f"a measurement of {row['port']}, which is none of the ports {' '.join(bases)}")
        budgets.setdefault(row["mode"], {})[row["port"]] = (row["clock"], row["reference"], row["present_ns"])
    missing = [base for base in bases if not any(base_name(row["port"]) == base for row in rows)]
    if missing:
        raise CannotRun(f"no measurement of {', '.join(missing)}")
    groups = port_groups(budgets, bases)

    derived = {}
    for row in rows:
        key = (groups[row["port"]], row["reference"], row["present_ns"])
        entry = derived.setdefault(key, {"group": key[0], "base": base_name(row["port"]), "reference": key[1],
                                         "present_ns": key[2], "modes": set(), "pins": 0, "earliest": None})
        entry["modes"].add(row["mode"])
        entry["pins"] += 1
        mode = entry.setdefault("by_mode", {}).setdefault(row["mode"], {"pins": 0, "unreached": [], "earliest_ns": None,
                                                                         "worst_hold_ns": None})
        mode["pins"] += 1
        if row["hold_ns"] is not None and (mode["worst_hold_ns"] is None or row["hold_ns"] < mode["worst_hold_ns"]):
            mode.update(worst_hold_ns=row["hold_ns"], hold_endpoint=row["hold_endpoint"])
        if row["arrival_ns"] is None:
            mode["unreached"].append(f"{row['partition']}/{row['port']}")
            continue
        figure_ns = round(row["arrival_ns"] - row["reference_ns"], 4)
        if mode["earliest_ns"] is None or figure_ns < mode["earliest_ns"]:
            mode.update(earliest_ns=figure_ns, where=f"{row['partition']}/{row['port']}", startpoint=row["startpoint"])
        if entry["earliest"] is None or figure_ns < entry["earliest"][0]:
            entry["earliest"] = (figure_ns, row)

    failures = []
    results = []
    order = {base: index for index, base in enumerate(bases)}
    for key in sorted(derived, key=lambda key: (order[derived[key]["base"]], key[0], key[1] != "mean", key[2])):
        entry = derived[key]
        if entry["earliest"] is None:
            failures.append(f"{entry['group']}: no timed path reaches any of its {entry['pins']} pins")
            continue
        earliest, row = entry["earliest"]
        value = round_down(earliest - margin, step)
        holds = [mode["worst_hold_ns"] for mode in entry["by_mode"].values() if mode["worst_hold_ns"] is not None]
        results.append({
            "group": entry["group"], "clock": row["clock"], "reference": entry["reference"], "mode": row["mode"],
            "modes": sorted(entry["modes"]), "partition": row["partition"], "port": row["port"],
            "launch": row["launch"], "startpoint": row["startpoint"], "earliest_ns": earliest,
            "after_mean_ns": round(row["arrival_ns"] - row["mean_ns"], 4), "present_ns": entry["present_ns"],
            "derived_ns": value, "budget_ns": max(value, entry["present_ns"]), "stays": value < entry["present_ns"],
            "short_ns": round(max(0.0, entry["present_ns"] - earliest), 4), "pins": entry["pins"],
            "worst_hold_ns": min(holds) if holds else None, "by_mode": entry["by_mode"]})
    return results, failures


# OUTPUT

def reference_label(result):
    if result["reference"] == "mean":
        return f"``{result['clock']}``"
    return f"``{result['clock']}`` (edge at the pin)"


def rst_table(results, margin):
    lines = [f".. Generated by scripts/port_budget.py (flat timing at the fast corner, margin {margin:.2f} ns).", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Port group", "     - Clock", "     - Mode", "     - Earliest arrival after the mean (ns)",
             "     - Where", "     - Present min input delay (ns)", "     - Derived min input delay (ns)"]
    for result in results:
        derived = f"{result['budget_ns']:.2f}"
        if result["stays"]:
            derived += f" (stays, derived {result['derived_ns']:.2f})"
        where = f"``{result['startpoint']}`` to ``{result['partition']}/{result['port']}``"
        lines += [f"   * - ``{result['group']}``", f"     - {reference_label(result)}", f"     - {result['mode']}",
                  f"     - {result['earliest_ns']:.3f}", f"     - {where}", f"     - {result['present_ns']:.2f}",
                  f"     - {derived}"]
    return "\n".join(lines) + "\n"


def write_measurements(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({column: "none" if row[column] is None else row[column] for column in COLUMNS})


def read_measurements(path):
    with open(existing(path, "measurements"), newline="") as handle:
        table = list(csv.DictReader(handle, delimiter="\t"))
    if not table:
        raise CannotRun(f"{path}: no rows")
    rows = []
    for number, record in enumerate(table, start=2):
        try:
            row = {column: record[column] for column in COLUMNS}
            for column in ("present_ns", "arrival_ns", "reference_ns", "mean_ns", "hold_ns"):
                row[column] = None if row[column] in ("none", "") else float(row[column])
            row["registers"] = int(row["registers"])
        except (KeyError, TypeError, ValueError) as error:
            raise CannotRun(f"{path}:{number}: unreadable row ({error})")
        if row["reference"] not in ("mean", "edge") or row["present_ns"] is None or row["reference_ns"] is None:
            raise CannotRun(f"{path}:{number}: a row needs a mean or edge reference, its time and a present delay")
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Min input delays of the partition from the earliest arrivals that "
                                                 "the routed top makes at its pins, flat at the fast corner")
    parser.add_argument("--top", default="rtr_top")
    parser.add_argument("--netlist", default="build/signoff/rtr_top/layout/final.v")
    parser.add_argument("--spef", default="build/signoff/rtr_top/parasitics/{corner}.spef",
                        help="{corner} stands for the corner's Liberty name, such as fast_1p32V_m40C")
    parser.add_argument("--sdc", default="constraints/rtr_top.{mode}.sdc")
    parser.add_argument("--block", default="rtr_port")
    parser.add_argument("--block-netlist", default="build/signoff/rtr_port/layout/final.v")
    parser.add_argument("--block-spef", default="build/signoff/rtr_port/parasitics/{corner}.spef")
    parser.add_argument("--block-sdc", default="constraints/rtr_port.{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", default="fast", choices=sorted(CORNERS))
    parser.add_argument("--ports", nargs="+", default=PORTS, help="input ports of the block, by name without the index")
    parser.add_argument("--margin", type=float, default=MARGIN_NS, help="ns taken off the earliest arrival")
    parser.add_argument("--top-reference", choices=["own", "flat"], default="own",
                        help="mean behind the top's port budgets: its own registers, as its sign-off takes it, "
                             "or every register of the flat design")
    parser.add_argument("--measurements", help="derive from the measurements of an earlier run, without sessions")
    parser.add_argument("--work", default="build/checks/port_budget", help="folder for the sessions")
    parser.add_argument("--out", default="build/checks/port_budget/port_budget.json")
    parser.add_argument("--rst", help="file for the table, which is printed otherwise")
    parser.add_argument("--threads", type=int, default=4, help="threads over all sessions, which run a mode each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()
    print(f"margin {args.margin:.2f} ns, budgets rounded down to {STEP_NS:.2f} ns")

    failures = []
    means = []
    try:
        if args.measurements:
            rows = read_measurements(args.measurements)
        else:
            work = Path(args.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            with ThreadPoolExecutor(max_workers=len(args.modes)) as pool:
                jobs = [pool.submit(measure_mode, args, mode, work) for mode in args.modes]
                rows = []
                for job in jobs:
                    mode_rows, mode_means, messages = job.result()
                    rows += mode_rows
                    means += mode_means
                    for message in messages:
                        print(message)
            write_measurements(work / "measurements.tsv", rows)
            print(f"measurements in {work / 'measurements.tsv'}")
        results, failures = derive(rows, args.ports, args.margin)
    except CannotRun as error:
        return verdict([str(error)])

    for mean in means:
        print(f"{mean['mode']} {mean['partition']} {mean['clock']} mean {mean['mean']:.4f} ns over {mean['registers']} "
              f"registers, {mean['at_pin']:.4f} ns at its {mean['pin']} pin, nearest register {mean['nearest']} "
              f"early {mean['early']:.4f} ns")
    for result in results:
        name = f"{result['group']} ({result['reference']} of {result['clock']})"
        print(f"{name}: earliest {result['earliest_ns']:.4f} ns in {result['mode']} at {result['partition']}/"
              f"{result['port']} from {result['startpoint']} ({result['launch']}), present {result['present_ns']:.2f}, "
              f"derived {result['derived_ns']:.2f}, worst flat hold "
              + ("none" if result["worst_hold_ns"] is None else f"{result['worst_hold_ns']:.4f} ns"))
        if result["stays"]:
            print(f"{name}: derived {result['derived_ns']:.2f} ns is under the present {result['present_ns']:.2f} ns, "
                  f"so the budget stays")
        if result["short_ns"] > 0:
            print(f"{name}: the top reaches the pin {result['short_ns']:.4f} ns ahead of the present budget")
        for mode, detail in sorted(result["by_mode"].items()):
            unreached = detail["unreached"]
            if unreached:
                print(f"{name}: in {mode} no timed path reaches {len(unreached)} of its {detail['pins']} pins "
                      f"({', '.join(unreached[:2])}{' and others' if len(unreached) > 2 else ''})")
        figure(f"min_input_delay_{re.sub(r'[^A-Za-z0-9]+', '_', result['group']).strip('_')}_{result['reference']}_ns",
               f"{result['budget_ns']:.2f}")

    table = rst_table(results, args.margin)
    if args.rst:
        Path(args.rst).write_text(table)
        print(f"table in {args.rst}")
    else:
        print(table)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps({"generator": "scripts/port_budget.py", "corner": args.corner, "modes": args.modes,
                               "margin_ns": args.margin, "step_ns": STEP_NS, "top_reference": args.top_reference,
                               "groups": results, "clock_means": means, "measurements": rows}, indent=1) + "\n")
    print(f"budgets in {out}, {time.monotonic() - started:.0f} s")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
