#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PDK_LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAMS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist")
# Flow variant of each level's last results, those of its ECO on the routed database
VARIANTS = {"rtr_port": "eco", "rtr_top": "eco"}

# Corner: standard-cell view, SRAM view. The SRAMs are characterized at -55 C where the cells are at -40 C.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
UNTRANSLATED = ("set_clock_groups", "set_disable_timing", "set_case_analysis", "set_data_check", "create_generated_clock")


class CannotRun(Exception):
    pass


def corner_file(pattern, corner):
    return Path(str(pattern).format(corner=CORNERS[corner][0]))


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what}: no file {path}")
    return path.resolve()


# The cells are timed by the flow platform's Liberty, as the flow and sign-off time them. The kit's own later release
# gives each input pin a capacitance range, which the timer splits into a larger late and a smaller early load.
def liberty_files(corner):
    cell_view, sram_view = CORNERS[corner]
    files = [PLATFORM / "lib" / f"sg13g2_stdcell_{cell_view}.lib"]
    files += [PDK_LIBS / "sg13g2_sram" / "lib" / f"{sram}_{sram_view}.lib" for sram in SRAMS]
    return [existing(path, f"{corner} Liberty") for path in files]


def sdc_commands(path):
    text = existing(path, "SDC").read_text()
    text = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def block_constraints(path):
    """The block's clocks by port, and its clock-to-clock exceptions as Tcl for one copy of the block."""
    clock_ports = {}
    exceptions = []
    notes = []
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            port = re.search(r"\[get_ports\s+\{?([^\s\]}]+)\}?\]", command)
            if not name or not port:
                raise CannotRun(f"{path}: can't read the clock in '{command}'")
            clock_ports[name.group(1)] = port.group(1)
        elif words[0] in UNTRANSLATED:
            if "[get_ports" in command and not re.search(r"\[get_(pins|cells|nets)\b", command):
                notes.append(f"left to the top's constraints: {command}")
            else:
                raise CannotRun(f"{path}: no flat form for '{command}'")
        elif words[0] in EXCEPTIONS:
            objects = re.findall(r"\[(\w+)", command)
            if objects and all(kind == "get_clocks" for kind in objects):
                exceptions.append(command)
            elif "get_ports" in objects and not {"get_pins", "get_cells", "get_nets"} & set(objects):
                notes.append(f"left to the top's constraints: {command}")
            else:
                raise CannotRun(f"{path}: no flat form for '{command}'")
    if not clock_ports:
        raise CannotRun(f"{path}: no create_clock on a port")
    translated = []
    for command in exceptions:
        def replace(match):
            names = match.group(1).strip("{} ").split()
            unknown = [name for name in names if name not in clock_ports]
            if unknown:
                raise CannotRun(f"{path}: clock {' '.join(unknown)} is not created on a port of the block")
            return "[get_clocks [list " + " ".join(f"[copy_clock $copy {clock_ports[name]}]" for name in names) + "]]"
        translated.append(re.sub(r"\[get_clocks\s+(\{[^}]*\}|[^\]\s]+)\]", replace, command))
    return translated, notes


# The top clock at a copy's clock port is read from the leaf pins of the net through that port
DESIGN_PROCS = r"""
proc copy_clock {copy port} {
  set net [[sta::get_port_pin_error pin $copy/$port] net]
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} continue
    foreach clock [get_property $pin clocks] { lappend found [get_name $clock] }
  }
  $pins finish
  set found [lsort -unique $found]
  if {[llength $found] != 1} { error "$copy/$port is reached by [llength $found] clocks: $found" }
  return [lindex $found 0]
}

proc loaded_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
  if {$net eq "NULL"} { return 0 }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} { if {[[$pins next] is_load]} { incr loads } }
  $pins finish
  return $loads
}
"""

ANNOTATION_CHECK = r"""
# UNANNOTATED NETS
# A driver of a floating net (an unread SRAM output, a dummy clock load) has no parasitics, so only loaded nets count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated 0
foreach line [split [sta::redirect_string_end] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::get_port_pin_error pin $name]
  if {[loaded_net $pin]} {
    incr unannotated
    if {$unannotated <= 10} { puts "RESULT unannotated_net $name" }
  }
}
puts "RESULT unannotated $unannotated"
"""


def design_tcl(top, netlist, spef, sdc, corner, block=None):
    """Tcl that loads one corner of the design, flat, with the constraints of the level and its blocks, and notes."""
    lines = [DESIGN_PROCS, "# LIBRARIES"]
    lines += [f"read_liberty {path}" for path in liberty_files(corner)]
    lines.append("\n# NETLISTS")
    if block:
        lines.append(f"read_verilog {existing(block['netlist'], 'block netlist')}")
    lines += [f"read_verilog {existing(netlist, 'netlist')}", f"link_design {top}"]

    lines += ["\n# PARASITICS", f"read_spef {existing(corner_file(spef, corner), 'SPEF')}"]
    if block:
        block_spef = existing(corner_file(block["spef"], corner), "block SPEF")
        lines += [f'set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == {block["module"]}" *] {{get_full_name $cell}}]]',
                  f'if {{![llength $copies]}} {{ error "no instance of {block["module"]} in {top}" }}',
                  'foreach copy $copies { puts "RESULT copy $copy" }',
                  f"foreach copy $copies {{ read_spef -path $copy {block_spef} }}"]

    # The SDC counts port budgets from the tree's mean arrival, as the flow does once the tree stands
    lines += ["\n# CONSTRAINTS", "set ::clock_tree_built 1", f"cd {ROOT}", f"read_sdc {existing(sdc, 'SDC')}",
              "set_propagated_clock [all_clocks]"]
    notes = []
    if block:
        exceptions, notes = block_constraints(block["sdc"])
        if exceptions:
            lines.append("# Clock-to-clock exceptions of each block copy, on the top clocks that reach its ports")
            lines.append("foreach copy $copies {")
            lines += [f"  {command}" for command in exceptions]
            lines.append("}")
    lines.append(ANNOTATION_CHECK)
    return "\n".join(lines) + "\n", notes


def run_tool(command, log, timeout):
    """Runs openroad or sta and returns the RESULT lines of its output as (key, value) pairs, up to RESULT done."""
    name = log.stem
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} did not finish {name} in {timeout} s")
    except OSError as error:
        raise CannotRun(f"{command[0]} could not start: {error}")
    output = run.stdout + run.stderr
    log.write_text(output)
    results = []
    for line in output.splitlines():
        if re.match(r"(Error|\[ERROR|Traceback)", line) or re.search(r"(not found|matched no|no match)", line):
            raise CannotRun(f"{command[0]} {name}: {line.strip()} (log {log})")
        if line.startswith("RESULT "):
            parts = line.split(None, 2)
            if len(parts) != 3:
                raise CannotRun(f"{command[0]} {name}: unreadable line '{line}'")
            results.append((parts[1], parts[2]))
    if run.returncode != 0 or ("done", "1") not in results:
        raise CannotRun(f"{command[0]} {name} ended with code {run.returncode} before its last result (log {log})")
    return results


def run_sta(script, work, name, threads, timeout):
    work.mkdir(parents=True, exist_ok=True)
    tcl = work / f"{name}.tcl"
    tcl.write_text(script + '\nputs "RESULT done 1"\n')
    return run_tool(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(tcl)],
                    work / f"{name}.log", timeout)


def layout_tcl(layout, lefs):
    """Tcl that reads a database, or a DEF with the kit's LEFs, the SRAMs' and any others given."""
    layout = existing(layout, "layout")
    if layout.suffix != ".def":
        return [f"read_db {layout}"]
    files = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    files += [PDK_LIBS / "sg13g2_sram" / "lef" / f"{sram}.lef" for sram in SRAMS]
    files += [Path(lef) for lef in lefs]
    return [f"read_lef {existing(lef, 'LEF')}" for lef in files] + [f"read_def {layout}"]


def figure(name, value):
    print(f"FIGURE {name} {value}")


def verdict(failures):
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


TIMING_REPORT = r"""
# SLACK
proc ns {seconds} { return [expr {abs($seconds) > 1e20 ? "inf" : [format %.4f [expr {$seconds * 1e9}]]}] }
foreach {check side} {setup max hold min} {
  puts "RESULT ${check}_wns [ns [sta::worst_slack_cmd $side]]"
  puts "RESULT ${check}_tns [ns [sta::total_negative_slack_cmd $side]]"
  puts "RESULT ${check}_violations [sta::endpoint_violation_count $side]"
  set ends [find_timing_paths -path_delay $side -group_path_count @PATHS@ -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }]]
  foreach path [lrange $ranked 0 @PATHS@-1] { puts "RESULT ${check}_path [format %.4f [lindex $path 0]] [join [lrange $path 1 2] { to }]" }
}

# WORST PATHS
# Clock paths in full, as sign-off reports them, so that the two can be read side by side
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4 > @REPORT@
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> @REPORT@
"""


def main():
    parser = argparse.ArgumentParser(description="Setup and hold across the hierarchy, flat in sta, one session a mode and corner")
    parser.add_argument("--top", default="rtr_top")
    parser.add_argument("--netlist", default="build/signoff/rtr_top/layout/final.v")
    parser.add_argument("--spef", default="build/signoff/rtr_top/parasitics/{corner}.spef",
                        help="{corner} stands for the corner's Liberty name, such as slow_1p08V_125C")
    parser.add_argument("--sdc", default="constraints/rtr_top.{mode}.sdc")
    parser.add_argument("--block", default="rtr_port")
    parser.add_argument("--block-netlist", default="build/signoff/rtr_port/layout/final.v")
    parser.add_argument("--block-spef", default="build/signoff/rtr_port/parasitics/{corner}.spef")
    parser.add_argument("--block-sdc", default="constraints/rtr_port.{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--paths", type=int, default=5, help="worst paths listed for each check")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    os.chdir(ROOT)
    out = Path(args.out).resolve()

    failures = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            report = out / f"{name}.rpt"
            try:
                block = {"module": args.block, "netlist": args.block_netlist, "spef": args.block_spef,
                         "sdc": args.block_sdc.format(mode=mode)}
                script, notes = design_tcl(args.top, args.netlist, args.spef, args.sdc.format(mode=mode), corner, block)
                for note in notes:
                    print(f"{name} note: {note}")
                script += TIMING_REPORT.replace("@PATHS@", str(args.paths)).replace("@REPORT@", str(report))
                results = run_sta(script, out, name, args.threads, args.timeout)
            except CannotRun as error:
                failures.append(f"{name}: {error}")
                continue

            values = dict(results)
            for key, value in results:
                if key.endswith("_path"):
                    print(f"{name} {key.replace('_path', '')} {value}")
                elif key == "copy":
                    print(f"{name} block copy {value}")
                elif key == "unannotated_net":
                    print(f"{name} no parasitics on the net at {value}")
                elif key == "unannotated" and value != "0":
                    failures.append(f"{name}: {value} loaded nets without parasitics")
            for check in ("setup", "hold"):
                missing = [key for key in (f"{check}_wns", f"{check}_tns", f"{check}_violations") if key not in values]
                if missing:
                    failures.append(f"{name}: sta gave no {' '.join(missing)}")
                    continue
                wns = values[f"{check}_wns"]
                figure(f"{check}_wns_{name}_ns", wns)
                figure(f"{check}_tns_{name}_ns", values[f"{check}_tns"])
                figure(f"{check}_violations_{name}", values[f"{check}_violations"])
                if wns == "inf":
                    failures.append(f"{name}: no {check} path is timed")
                elif float(wns) < 0:
                    failures.append(f"{name}: {check} WNS {wns} ns over {values[f'{check}_violations']} endpoints")
            print(f"{name} paths in {report}")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
