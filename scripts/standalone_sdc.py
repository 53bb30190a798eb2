#!/usr/bin/env python3
"""Stand-alone SDC: the project's constraints with every call of the sign-off helper resolved, for a timer that does
not have the helper.

The constraints count port budgets from at_mean_arrival, which the sign-off installation's helper provides: it picks
the register clock pin nearest the mean clock arrival in the layout and returns '-clock CLOCK -reference_pin PIN'.
Sign-off times each corner in a session of its own, so the pin it counts from is the one nearest the mean at that
corner. A session set up as sign-off's at one corner reads the layout, that corner's Liberty views and parasitics,
the helper and the SDC, times every port and writes what the timer then holds with write_sdc, one file per corner.
A fresh session without the helper reads the written file back at the same corner and times every port again; any
port whose worst setup or hold slack moves by more than TOLERANCE_NS is a fault.

One file for all corners would need one pin for all of them: on release 1.3's layout the pin that the helper finds
nearest the mean at slow, typical and fast together moved port slacks by up to 6.1 ps at the typical corner against
sign-off's own session there, and the pin for slow and fast alone by up to 11.1 ps.
"""
import argparse
import hashlib
import os
import re
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Sessions at a time, each on one thread
SESSIONS = 4

# Largest difference in any port's worst slack that the stand-alone SDC may make, in ns
TOLERANCE_NS = 0.005

# Words that only the helper, or a session that has it, can resolve
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "clock_tree_built")


class SdcError(Exception):
    pass


# THE HELPER
# The constraints source the helper themselves; its path is taken from them, so that these sessions read the one that
# sign-off reads

def helpers(sdc_files):
    """Files that the SDC files source and that define at_mean_arrival, and whether the SDC files call it."""
    found = []
    calls = False
    for path in sdc_files:
        text = Path(path).read_text()
        calls = calls or "at_mean_arrival" in re.sub(r"(?m)#.*$", "", text)
        for sourced in re.findall(r"(?m)^\s*source\s+(\S+)\s*$", text):
            helper = Path(sourced)
            if helper.is_file() and re.search(r"(?m)^proc at_mean_arrival\b", helper.read_text()):
                found.append(helper)
    return sorted(set(found)), calls


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# SESSIONS
# One corner each, with no corner names, as sign-off's own timing sessions

def load_commands(design, corner):
    """Tcl that reads a corner's Liberty views, the layout (a database, or a DEF with its LEFs in the tests' small
    cases) and the corner's parasitics, if any."""
    lines = ["suppress_message STA 1212"]
    lines += [f"read_liberty {{{Path(lib).resolve()}}}" for lib in design["libs"][corner]]
    layout = Path(design["layout"]).resolve()
    if layout.suffix == ".def":
        lines += [f"read_lef {{{Path(lef).resolve()}}}" for lef in design.get("lefs", [])]
        lines.append(f"read_def {{{layout}}}")
    else:
        lines.append(f"read_db {{{layout}}}")
    spef = design["spef"].get(corner)
    lines.append("proc read_parasitics {} {" + (f" read_spef {{{Path(spef).resolve()}}} " if spef else "") + "}")
    lines.append("read_parasitics")
    return lines


# As sign-off's timing: every clock propagated, on-chip variation, recovery, removal and clock-gating checks. The
# parasitics are read again, since a net's reduced model that an arrival query made before a set_load is kept.
SETTINGS = """\
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
"""

# Each port's worst path: from an input, to an output, both ways for a bidirectional port. The supply ports carry
# no timing and are listed apart.
PORT_SLACKS = r"""
proc port_worst {port direction side} {
  set found {}
  foreach way [expr {$direction eq "input" ? "from" : $direction eq "output" ? "to" : "from to"}] {
    foreach end [find_timing_paths -$way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$found eq "" || $slack < [lindex $found 0]} {
        set other [expr {$way eq "from" ? [get_property $end endpoint] : [get_property $end startpoint]}]
        set found [list $slack [get_full_name $other]]
      }
    }
  }
  return $found
}
set timed 0
foreach port [lsort [get_ports *]] {
  set direction [get_property $port direction]
  if {$direction ni {input output bidirect tristate}} { puts "RESULT supply [get_full_name $port] $direction"; continue }
  incr timed
  foreach side {max min} {
    set worst [port_worst $port $direction $side]
    if {$worst eq ""} {
      puts "RESULT port [get_full_name $port] $direction $side none -"
    } else {
      puts "RESULT port [get_full_name $port] $direction $side [format %.6f [lindex $worst 0]] [lindex $worst 1]"
    }
  }
}
puts "RESULT ports $timed"
"""


def run_session(commands, work, name, timeout):
    """Runs openroad on one thread and returns its RESULT lines; an error, a crash or a time-out is a fault."""
    script = work / f"{name}.tcl"
    log = work / f"{name}.log"
    script.write_text("\n".join(commands) + '\nputs "RESULT done 1"\n')
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
        except OSError as error:
            raise SdcError(f"openroad could not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SdcError(f"{name}: openroad timed out after {timeout} s, see {log}")
    results = []
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"(Error|\[ERROR|Traceback)", line):
            raise SdcError(f"{name}: {line.strip()} (log {log})")
        if line.startswith("RESULT "):
            parts = line.split(None, 2)
            results.append((parts[1], parts[2] if len(parts) > 2 else ""))
    if code != 0 or ("done", "1") not in results:
        raise SdcError(f"{name}: openroad ended with code {code} before its last result, see {log}")
    return results


def read_slacks(results, name):
    """{(port, side): (worst slack or None, the path's other end)} and the supply ports, from a session's lines."""
    slacks = {}
    supplies = []
    count = None
    for key, value in results:
        if key == "port":
            parts = value.split()
            if len(parts) != 5:
                raise SdcError(f"{name}: not understood: RESULT port {value}")
            port, _, side, slack, other = parts
            slacks[(port, side)] = (None if slack == "none" else float(slack), other)
        elif key == "supply":
            supplies.append(value.split()[0])
        elif key == "ports":
            count = int(value)
    if count is None or count * 2 != len(slacks):
        raise SdcError(f"{name}: the session gave {len(slacks)} port slacks for {count} ports")
    if count == 0:
        raise SdcError(f"{name}: no port is timed")
    return slacks, supplies


def write_and_time(design, sdc_files, helper, corner, target, header, work, name, timeout):
    """Reads the original SDC as sign-off does at one corner, times every port, and writes the stand-alone SDC with
    the header on top. Returns the port slacks and the supply ports."""
    written = work / f"{name}.write_sdc"
    written.unlink(missing_ok=True)
    commands = load_commands(design, corner)
    if helper is not None:
        commands += [f"source {{{Path(helper).resolve()}}}", "set ::clock_tree_built 1"]
    commands.append(f"cd {{{ROOT}}}")
    commands += [f"source {{{Path(path).resolve()}}}" for path in sdc_files]
    commands += [SETTINGS, f"write_sdc -no_timestamp -digits 6 {{{written}}}",
                 'puts "RESULT units [sta::unit_scale_abbrev_suffix time] [sta::unit_scale_abbrev_suffix capacitance]"',
                 PORT_SLACKS]
    results = run_session(commands, work, name, timeout)
    units = [value.split() for key, value in results if key == "units"]
    if not written.is_file() or len(units) != 1 or len(units[0]) != 2:
        raise SdcError(f"{name}: write_sdc wrote no file or the session gave no units, see {work / (name + '.log')}")
    text = written.read_text()
    left = [word for word in HELPER_WORDS if word in text] + (["source"] if re.search(r"(?m)^\s*source\b", text) else [])
    if left:
        raise SdcError(f"{name}: the written SDC still holds {', '.join(left)}")
    # The units are the Liberty views', in which write_sdc gives every figure; a timer with others then reads them
    # right, or says that they differ
    time, capacitance = units[0]
    Path(target).write_text("".join(f"# {line}\n" if line else "#\n" for line in header)
                            + f"set_units -time {time} -capacitance {capacitance}\n" + text)
    return read_slacks(results, name)


def time_standalone(design, standalone, corner, work, name, timeout):
    """Times every port with the stand-alone SDC alone, in a session that has never seen the helper."""
    commands = load_commands(design, corner) + [
        f"read_sdc {{{Path(standalone).resolve()}}}",
        'if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {',
        '  error "the sign-off helper is loaded in a session that must not have it"',
        "}", SETTINGS, PORT_SLACKS]
    return read_slacks(run_session(commands, work, name, timeout), name)


def compare(reference, check, corner):
    """The ports whose worst slack differs by more than the tolerance, and the largest difference with its port."""
    faults = []
    largest = (0.0, None)
    for key in sorted(set(reference) | set(check)):
        port, side = key
        what = f"{port} {'setup' if side == 'max' else 'hold'} at {corner}"
        if key not in reference or key not in check:
            faults.append(f"{what}: timed with {'the original' if key in reference else 'the stand-alone'} SDC only")
            continue
        (expected, _), (found, other) = reference[key], check[key]
        if expected is None and found is None:
            continue
        if expected is None or found is None:
            faults.append(f"{what}: {'no path' if expected is None else f'{expected:.4f} ns'} with the original SDC, "
                          f"{'no path' if found is None else f'{found:.4f} ns'} with the stand-alone one")
            continue
        difference = abs(found - expected)
        if difference > largest[0]:
            largest = (difference, f"{what} ({expected:.4f} ns, stand-alone {found:.4f} ns, path to or from {other})")
        if difference > TOLERANCE_NS:
            faults.append(f"{what}: worst slack {expected:.4f} ns with the original SDC, {found:.4f} ns with the "
                          f"stand-alone one, {difference * 1000:.1f} ps apart")
    return faults, largest


def start_originals(pool, design, sdc_files, helper, targets, headers, work, label, timeout, write=True):
    """Submits, per corner, the session that times every port with the original SDC and, unless write is off,
    writes the stand-alone one."""
    if write:
        return {corner: pool.submit(write_and_time, design, sdc_files, helper, corner, target, headers[corner], work,
                                    f"{label}_{corner}_original", timeout) for corner, target in targets.items()}
    return {corner: pool.submit(original_only, design, sdc_files, helper, corner, work, f"{label}_{corner}_original",
                                timeout) for corner in targets}


def start_checks(pool, design, targets, originals, work, label, timeout):
    """Submits, per corner, the fresh session that times the stand-alone SDC once its original session is done.
    Submit them after every original session, so that no worker waits on a session still queued behind it."""
    def after(corner):
        originals[corner].result()
        return time_standalone(design, targets[corner], corner, work, f"{label}_{corner}_standalone", timeout)
    return {corner: pool.submit(after, corner) for corner in targets}


def judge(originals, checks):
    """The faults, the largest difference and the ports timed at each corner."""
    faults = []
    largest = (0.0, None)
    timed = {}
    for corner in originals:
        try:
            reference, supplies = originals[corner].result()
            found, _ = checks[corner].result()
        except SdcError as error:
            faults.append(str(error))
            continue
        more, worst = compare(reference, found, corner)
        faults += more
        if worst[1] is not None and (largest[1] is None or worst[0] > largest[0]):
            largest = worst
        timed[corner] = (len(reference) // 2, supplies)
    return faults, largest, timed


def original_only(design, sdc_files, helper, corner, work, name, timeout):
    """Times every port with the original SDC and the helper, without writing anything."""
    commands = load_commands(design, corner)
    if helper is not None:
        commands += [f"source {{{Path(helper).resolve()}}}", "set ::clock_tree_built 1"]
    commands.append(f"cd {{{ROOT}}}")
    commands += [f"source {{{Path(path).resolve()}}}" for path in sdc_files]
    return read_slacks(run_session(commands + [SETTINGS, PORT_SLACKS], work, name, timeout), name)


# COMMAND LINE
# For one level and mode outside the hand-off, and for the tests' small cases

def corner_files(values, what):
    found = {}
    for value in values:
        corner, _, path = value.partition("=")
        if not path:
            raise SdcError(f"{what} {value}: give CORNER=FILE")
        found.setdefault(corner, []).append(Path(path))
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes an SDC per corner that reads without the sign-off helper, "
                                                 "and checks that it times every port as the original does")
    parser.add_argument("--layout", required=True, help="a database, or a DEF read with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", nargs="+", required=True, help="the original SDC files")
    parser.add_argument("--helper", help="the helper that defines at_mean_arrival; default: the one the SDC sources")
    parser.add_argument("--corners", nargs="+", help="default: every corner with Liberty views")
    parser.add_argument("--out", required=True, help="the stand-alone SDC of each corner, {corner} standing for it")
    parser.add_argument("--check-only", action="store_true", help="compare existing stand-alone SDC files only")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    faults, largest, timed = [], (0.0, None), {}
    try:
        libs = corner_files(args.liberty, "--liberty")
        spefs = {corner: paths[0] for corner, paths in corner_files(args.spef, "--spef").items()}
        corners = args.corners or sorted(libs)
        for path in [Path(args.layout), *map(Path, args.lef), *map(Path, args.sdc)] + \
                [path for paths in libs.values() for path in paths] + list(spefs.values()):
            if not path.is_file():
                raise SdcError(f"no file {path}")
        missing = [corner for corner in corners if corner not in libs]
        if missing:
            raise SdcError(f"no Liberty views at {', '.join(missing)}")
        if "{corner}" not in args.out:
            raise SdcError(f"--out {args.out} has no {{corner}}")
        found, calls = helpers(args.sdc)
        helper = Path(args.helper) if args.helper else (found[0] if len(found) == 1 else None)
        if calls and (helper is None or not helper.is_file()):
            raise SdcError("the SDC calls at_mean_arrival, and no single helper that defines it is named or sourced")
        design = {"layout": args.layout, "lefs": args.lef, "libs": libs, "spef": spefs}
        targets = {corner: Path(args.out.format(corner=corner)).resolve() for corner in corners}
        if args.check_only:
            absent = [str(path) for path in targets.values() if not path.is_file()]
            if absent:
                raise SdcError(f"no file {', '.join(absent)}")
        headers = {corner: [f"Stand-alone SDC written by scripts/standalone_sdc.py from {', '.join(args.sdc)}",
                            f"on {args.layout} at the corner {corner}"] for corner in corners}
        with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
            originals = start_originals(pool, design, args.sdc, helper, targets, headers, work, "check",
                                        args.timeout, write=not args.check_only)
            checks = start_checks(pool, design, targets, originals, work, "check", args.timeout)
        faults, largest, timed = judge(originals, checks)
    except SdcError as error:
        faults = [str(error)]
    for corner, (count, _) in timed.items():
        print(f"{corner}: {count} ports timed")
    print(f"largest difference {largest[0] * 1000:.3f} ps" + (f" at {largest[1]}" if largest[1] else ""))
    for fault in faults:
        print(f"FAIL: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
