import copy
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
sys.path.insert(0, str(SCRIPTS))

import integration_tables  # noqa: E402
from spare_table import SpareError, judge, read_mix, read_used, setup_lines  # noqa: E402

# A SMALL PLACED DESIGN WITH THE FLOW'S SPARES
# Registers of three units on a 1.6:1 die and a chain of large buffers, so that the spares stay under their share
# of the area. The flow's own spare script makes the clusters: two on the 300 um grid and one more for u_ctrl.
PITCH, REACH, DENSE = 300, 300, "60 u_ctrl."
DATA = {f"u_data.word_q[{index}]": (30 + 75 * (index % 4), 40 + 80 * (index // 4)) for index in range(24)}
CONTROL = {f"u_ctrl.state_q[{index}]": (240 + 12 * (index % 4), 420 + 20 * (index // 4)) for index in range(8)}
AUXILIARY = {"u_aux.flag_q": (150, 250)}
BUFFERS = 800


def netlist():
    lines = ["module spares_design (clk, clk_b, rst_n, d, q, far);", "  input clk, clk_b, rst_n, d;",
             "  output q, far;"]
    previous = "d"
    for index, name in enumerate(list(DATA) + list(CONTROL)):
        lines.append(f"  wire chain_{index};")
        lines.append(f"  sg13g2_dfrbpq_1 \\{name} (.CLK(clk), .D({previous}), .RESET_B(rst_n), .Q(chain_{index}));")
        previous = f"chain_{index}"
    lines.append(f"  sg13g2_dfrbpq_1 \\u_aux.flag_q (.CLK(clk_b), .D({previous}), .RESET_B(rst_n), .Q(q));")
    previous = "d"
    for index in range(BUFFERS):
        output = "far" if index == BUFFERS - 1 else f"line_{index}"
        if output != "far":
            lines.append(f"  wire {output};")
        lines.append(f"  sg13g2_buf_16 u_line_{index} (.A({previous}), .X({output}));")
        previous = output
    return "\n".join(lines + ["endmodule", ""])


def build_script(folder):
    places = " ".join(f"{{{name}}} {{{x} {y}}}" for name, (x, y) in {**DATA, **CONTROL, **AUXILIARY}.items())
    return f"""
read_lef {PLATFORM / 'lef' / 'sg13g2_tech.lef'}
read_lef {PLATFORM / 'lef' / 'sg13g2_stdcell.lef'}
read_verilog {folder / 'spares_design.v'}
link_design spares_design
initialize_floorplan -die_area {{0 0 307.2 491.52}} -core_area {{9.6 11.34 297.6 480.06}} -site CoreSite
add_global_connection -net VDD -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -pin_pattern {{^VSS$}} -ground
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [dict create {places}]
set column 0
set row 0
foreach inst [$block getInsts] {{
  set name [string map {{\\\\ {{}}}} [$inst getName]]
  if {{[dict exists $places $name]}} {{
    lassign [dict get $places $name] x y
  }} else {{
    set x [expr {{12 + 24 * $column}}]
    set y [expr {{15 + 5.67 * $row}}]
    if {{[incr column] == 11}} {{
      set column 0
      incr row
    }}
  }}
  $inst setLocation [expr {{round($x * $dbu)}}] [expr {{round($y * $dbu)}}]
  $inst setPlacementStatus PLACED
}}
global_connect
source {ROOT / 'flow' / 'common' / 'spares.tcl'}
spare_clusters {PITCH} {REACH} [list {{{DENSE}}}]
write_db {folder / 'placed.odb'}

# One cluster taken out
foreach net [$block getNets] {{
  if {{[string match spare_c00_* [$net getName]]}} {{
    $net setDoNotTouch 0
  }}
}}
foreach inst [$block getInsts] {{
  if {{[string match spare_c00_* [$inst getName]]}} {{
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }}
}}
foreach net [$block getNets] {{
  if {{[string match spare_c00_* [$net getName]]}} {{
    odb::dbNet_destroy $net
  }}
}}
write_db {folder / 'one_cluster_out.odb'}
"""


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("spares")
    (folder / "spares_design.v").write_text(netlist())
    script = folder / "build.tcl"
    script.write_text(build_script(folder))
    environment = dict(os.environ, COMMON_FLOW=str(ROOT / "flow" / "common"))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], env=environment,
                          capture_output=True, text=True, timeout=120)
    assert done.returncode == 0 and (folder / "one_cluster_out.odb").is_file(), done.stdout + done.stderr
    return folder


def spare_table(folder, name, *arguments):
    out = folder / f"{name}.json"
    done = subprocess.run([sys.executable, str(SCRIPTS / "spare_table.py"), "--layout", str(folder / f"{name}.odb"),
                           "--out", str(out), *arguments], capture_output=True, text=True, timeout=120)
    lines = done.stdout.strip().splitlines()
    assert lines and lines[-1] in ("PASS", "FAIL"), done.stdout + done.stderr
    assert (done.returncode == 0) == (lines[-1] == "PASS")
    return lines, json.loads(out.read_text()) if out.is_file() else None


def check_placed(folder, name, sdc, spare_settings=True):
    environment = {key: value for key, value in os.environ.items() if key not in ("CORNERS", "SPARE_REACH", "SPARE_DENSE")}
    environment.update(SCRIPTS_DIR=str(FLOW_HOME / "scripts"),
                       LIB_FILES=str(PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"),
                       CHECK_ODB=str(folder / f"{name}.odb"), CHECK_SDC=str(CASES / sdc),
                       CHECK_REPORT=str(folder / f"{name}_{Path(sdc).stem}_{int(spare_settings)}.rpt"))
    if spare_settings:
        environment.update(SPARE_REACH=str(REACH), SPARE_DENSE=DENSE)
    Path(environment["CHECK_REPORT"]).unlink(missing_ok=True)
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python",
                           str(SCRIPTS / "check_placed.py")], env=environment, capture_output=True, text=True,
                          timeout=120)
    report = Path(environment["CHECK_REPORT"])
    assert report.is_file(), done.stdout + done.stderr
    return done.stdout, report.read_text().splitlines()


def verdict_of(report, name):
    found = [line for line in report if line.split(" ", 2)[1:2] == [f"{name}:"]]
    assert len(found) == 1, report
    return found[0].split()[0], report[report.index(found[0]) + 1:]


# SPARE TABLE

def test_spare_table_passes_on_the_flows_clusters(placed):
    lines, table = spare_table(placed, "placed", "--reach", str(REACH), "--dense", DENSE)
    assert lines[-1] == "PASS", lines
    assert table["generator"] == "scripts/spare_table.py"
    assert len(table["clusters"]) == 3 and all(row["complete"] for row in table["clusters"])
    mix = read_mix()
    counts = {entry["master"]: entry["count"] for entry in table["masters"]}
    for master, count in mix["kinds"].values():
        assert counts[master] == 3 * count
    assert counts[mix["tie_master"]] == 9
    assert table["share_pct"] < 2.0
    assert [cover["beyond"] for cover in table["coverage"]] == [0, 0]
    assert "spares_design: 42 spare cells in 3 clusters" in lines[0]


def test_spare_table_fails_with_a_cluster_taken_out(placed):
    lines, table = spare_table(placed, "one_cluster_out", "--reach", str(REACH), "--dense", DENSE)
    assert lines[-1] == "FAIL"
    assert "FAIL: cluster 00 is missing: no cell spare_c00_*" in lines
    assert table["clusters"][0]["complete"] is False
    assert any(line.startswith("FAIL: u_data.word_q[0] lies") for line in lines), lines


# JUDGEMENT OF ONE FAULT AT A TIME
# The flow's spares as read from the database, with one thing changed

@pytest.fixture(scope="module")
def found(placed):
    spare_table(placed, "placed")
    return json.loads((placed / "placed_spares.json").read_text())


def spare(found, name):
    return next(entry for entry in found["spares"] if entry["name"] == name)


def rewire(found, name, pin, net):
    for entry in spare(found, name)["pins"]:
        if entry[0] == pin:
            entry[2] = net
    if net is not None:
        found["nets"].setdefault(net, {"type": "SIGNAL", "drivers": [], "loads": [], "ports": []})


def faults_of(found):
    return judge(found, read_mix())["faults"]


def test_judge_passes_the_flows_spares(found):
    assert faults_of(found) == []


def test_judge_fails_on_a_spare_input_off_its_tie_net(found):
    changed = copy.deepcopy(found)
    rewire(changed, "spare_c01_nand2_0", "A", "chain_3")
    assert faults_of(changed) == ["spare_c01_nand2_0/A is on net chain_3, not a spare tie net"]


def test_judge_fails_on_a_spare_output_that_drives_a_net(found):
    changed = copy.deepcopy(found)
    rewire(changed, "spare_c02_inv1", "Y", "chain_5")
    assert faults_of(changed) == ["spare_c02_inv1/Y drives net chain_5: a spare output stays open"]


def test_judge_fails_on_a_spare_flop_clocked_from_a_clock_net(found):
    changed = copy.deepcopy(found)
    rewire(changed, "spare_c01_dff0", "CLK", "clk")
    changed["nets"]["clk"]["type"] = "CLOCK"
    assert faults_of(changed) == ["spare_c01_dff0/CLK is on clock net clk",
                                  "spare_c01_dff0/CLK is on net clk, not a spare tie net"]


def test_judge_fails_on_a_spare_flop_in_a_scan_chain(found):
    changed = copy.deepcopy(found)
    rewire(changed, "spare_c00_dff0", "SCD", "chain_7")
    assert faults_of(changed) == ["spare_c00_dff0/SCD is on net chain_7, not a tie net: the spare is in a scan chain"]


def test_judge_fails_on_an_incomplete_cluster(found):
    changed = copy.deepcopy(found)
    changed["spares"] = [entry for entry in changed["spares"] if entry["name"] != "spare_c02_xor2_0"]
    spare(changed, "spare_c01_buf4_0")["master"] = "sg13g2_buf_8"
    faults = faults_of(changed)
    assert "cluster 01 lacks buf4_ as sg13g2_buf_4, not sg13g2_buf_8" in faults
    assert "cluster 02 lacks xor2_" in faults


def test_judge_fails_on_spares_over_their_share(found):
    changed = copy.deepcopy(found)
    changed["cell_area"] = 20000.0
    faults = faults_of(changed)
    assert len(faults) == 1 and faults[0].startswith("spares take ") and faults[0].endswith("over 2%")


def test_judge_fails_on_spares_without_supplies(found):
    changed = copy.deepcopy(found)
    spare(changed, "spare_c00_tie0")["unpowered"] = ["VDD"]
    assert faults_of(changed) == ["1 spare supply pins are on no supply net, first spare_c00_tie0/VDD"]


def test_judge_fails_on_a_tie_net_over_its_fan_out(found):
    changed = copy.deepcopy(found)
    changed["nets"]["spare_c02_tie0_net"]["loads"].append("u_data.word_q[3]/D")
    assert faults_of(changed) == ["tie net spare_c02_tie0_net drives 9 inputs, over 8"]


def test_judge_fails_without_spares(found):
    changed = copy.deepcopy(found)
    changed["spares"] = []
    assert faults_of(changed) == ["spares_design holds no spare cell (spare_*)"]



# SPARES USED BY A METAL-ONLY FIX
# The fix report's list, as flow/common/eco_spare.tcl writes it, and the layout after a fix that puts an inverter
# and a flop of cluster 01 on design nets

FIX_REPORT = """fix /tmp/fix.tcl
pin changes:
  spare_c01_inv0/A: 'spare_c01_tie0_net' to 'chain_3'
spares used: 2
  spare_c01_dff0 sg13g2_sdfrbpq_1
  spare_c01_inv0 sg13g2_inv_1
wires destroyed: 3 of 4 touched nets
"""


def used_layout(found):
    changed = copy.deepcopy(found)
    rewire(changed, "spare_c01_inv0", "A", "chain_3")
    rewire(changed, "spare_c01_inv0", "Y", "spare_c01_inv0_net")
    rewire(changed, "spare_c01_dff0", "CLK", "clk")
    changed["nets"]["clk"]["type"] = "CLOCK"
    rewire(changed, "spare_c01_dff0", "D", "chain_3")
    rewire(changed, "spare_c01_dff0", "Q", "spare_c01_dff0_q")
    return changed


def used_faults(found, used):
    return judge(found, read_mix(), used)["faults"]


def test_read_used_gives_the_fix_reports_spares(tmp_path):
    report = tmp_path / "spare_eco.rpt"
    report.write_text(FIX_REPORT)
    assert read_used(report) == {"spare_c01_dff0": "sg13g2_sdfrbpq_1", "spare_c01_inv0": "sg13g2_inv_1"}


def test_read_used_fails_on_a_list_shorter_than_its_count(tmp_path):
    report = tmp_path / "spare_eco.rpt"
    report.write_text(FIX_REPORT.replace("spares used: 2", "spares used: 3"))
    with pytest.raises(SpareError, match="'spares used: 3' lists 2 spares"):
        read_used(report)


def test_read_used_fails_on_a_report_without_the_list(tmp_path):
    report = tmp_path / "spare_eco.rpt"
    report.write_text("fix /tmp/fix.tcl\npin changes:\n")
    with pytest.raises(SpareError, match="0 'spares used: N' lines"):
        read_used(report)


def test_judge_passes_the_spares_that_the_fix_used(found, tmp_path):
    report = tmp_path / "spare_eco.rpt"
    report.write_text(FIX_REPORT)
    table = judge(used_layout(found), read_mix(), read_used(report))
    assert table["faults"] == []
    assert table["used"] == ["spare_c01_dff0", "spare_c01_inv0"]
    assert table["clusters"][1]["used"] == 2 and table["clusters"][1]["complete"]
    used = {entry["master"]: entry["used"] for entry in table["masters"]}
    assert used["sg13g2_inv_1"] == 1 and used["sg13g2_sdfrbpq_1"] == 1 and used["sg13g2_nand2_1"] == 0


def test_judge_fails_on_the_same_layout_without_the_fix_list(found):
    faults = used_faults(used_layout(found), {})
    assert "spare_c01_inv0/A is on net chain_3, not a spare tie net" in faults
    assert "spare_c01_inv0/Y drives net spare_c01_inv0_net: a spare output stays open" in faults
    assert "spare_c01_dff0/CLK is on clock net clk" in faults


def test_judge_fails_on_a_used_flop_in_a_scan_chain(found):
    changed = used_layout(found)
    rewire(changed, "spare_c01_dff0", "SCE", "chain_7")
    assert used_faults(changed, {"spare_c01_dff0": "sg13g2_sdfrbpq_1", "spare_c01_inv0": "sg13g2_inv_1"}) == [
        "spare_c01_dff0/SCE is on net chain_7, not a tie net: the used spare is in a scan chain"]


def test_judge_fails_on_a_used_spare_that_drives_nothing(found):
    assert used_faults(found, {"spare_c02_nand2_0": "sg13g2_nand2_1"}) == [
        "spare_c02_nand2_0: the fix used it, but no output drives a net"]


def test_judge_fails_on_a_used_spare_that_the_layout_lacks(found):
    faults = used_faults(used_layout(found), {"spare_c01_inv0": "sg13g2_inv_1", "spare_c01_dff0": "sg13g2_sdfrbpq_1",
                                             "spare_c09_inv0": "sg13g2_inv_1"})
    assert faults == ["spare_c09_inv0: the fix used it, but the layout holds no such spare"]


def test_judge_fails_on_a_used_spare_of_another_master(found):
    faults = used_faults(used_layout(found), {"spare_c01_inv0": "sg13g2_inv_2", "spare_c01_dff0": "sg13g2_sdfrbpq_1"})
    assert faults == ["spare_c01_inv0: the fix used a sg13g2_inv_2, the layout holds a sg13g2_inv_1"]

# CHECK_SETUP LINES
# Spare flops are unclocked on purpose; anything else that check_setup lists still fails

def test_setup_lines_leave_out_the_spares_alone():
    kept, spares = setup_lines((CASES / "spares_check_setup.txt").read_text().splitlines())
    assert spares == 4
    assert kept == ["Warning: There are 3 unclocked register/latch pins.", "  u_aux.flag_q/CLK",
                    "Warning: There is 1 unconstrained endpoint.", "  far",
                    "Warning: There are 2 combinational loops in the design."]


# THE PLACED-DESIGN CHECK

def test_check_placed_passes_the_spares_and_their_unclocked_flops(placed):
    output, report = check_placed(placed, "placed", "spares_design.sdc")
    assert verdict_of(report, "spares")[0] == "PASS"
    assert "PASS spares: 3 clusters of 3 numbered, 42 cells," in "\n".join(report)
    status, _ = verdict_of(report, "constrained")
    assert status == "PASS"
    assert "PASS constrained: 0 lines from check_setup, 3 spare pins left out" in report
    assert "spares_design: 42 spare cells in 3 clusters" in output


def test_check_placed_fails_with_a_cluster_taken_out(placed):
    _, report = check_placed(placed, "one_cluster_out", "spares_design.sdc")
    status, details = verdict_of(report, "spares")
    assert status == "FAIL"
    assert details[0] == "    cluster 00 is missing: no cell spare_c00_*"


def test_check_placed_fails_on_an_unclocked_register_that_is_no_spare(placed):
    _, report = check_placed(placed, "placed", "spares_design_no_clk_b.sdc")
    status, details = verdict_of(report, "constrained")
    assert status == "FAIL"
    assert details[:2] == ["    Warning: There are 4 unclocked register/latch pins.", "      u_aux.flag_q/CLK"]
    assert not any("spare_" in line for line in details if line.startswith("    "))


def test_check_placed_fails_without_the_levels_spare_settings(placed):
    _, report = check_placed(placed, "placed", "spares_design.sdc", spare_settings=False)
    status, details = verdict_of(report, "spares")
    assert status == "FAIL"
    assert "SPARE_REACH and SPARE_DENSE are not set" in details[0]


# OWN SCRIPTS THAT READ EVERY CELL OR REGISTER

def run_script(name, *arguments):
    done = subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)], cwd=ROOT, capture_output=True,
                          text=True, timeout=300)
    lines = done.stdout.strip().splitlines()
    assert lines and lines[-1] in ("PASS", "FAIL"), done.stdout + done.stderr
    assert (done.returncode == 0) == (lines[-1] == "PASS")
    return lines


def renamed(tmp_path, case, new_name):
    """A case file with its spare flop renamed, so that it is no spare."""
    path = tmp_path / case
    path.write_text((CASES / case).read_text().replace("spare_c00_dff0", new_name))
    return path


def test_utilization_counts_the_spares_and_gives_their_area(placed, tmp_path):
    lines = run_script("utilization.py", "--levels", "spares_design", "--layout", placed / "placed.odb",
                       "--out", tmp_path)
    assert lines[-1] == "PASS"
    assert any(line.startswith("spares_design: 42 spare cells, 555 um2, 1.44% of the cell area") for line in lines), lines


def test_hold_buffers_tell_the_spares_apart(placed, tmp_path):
    lines = run_script("hold_buffers.py", "--levels", "spares_design", "--layout", placed / "placed.odb",
                       "--out", tmp_path)
    assert lines[-1] == "PASS"
    assert "spares_design: 42 spare cells (spare_*, 555.2 um2) in the cell area, told apart by name and never counted " \
           "as hold buffers" in lines
    assert "FIGURE spares_design_hold_buffers 0" in lines


CLOCK_PORT = ["--top-level", "clock_top", "--block", "clock_port", "--level", "clock_port",
              "--sdc", CASES / "clock_port.func.sdc", "--schedule", CASES / "clock_schedule.csv", "--corners", "typ"]


def test_clock_report_leaves_the_spare_flops_out(tmp_path):
    lines = run_script("clock_report.py", *CLOCK_PORT, "--netlist", CASES / "spares_clock_port.v",
                       "--spef", CASES / "spares_clock_port.spef", "--out", tmp_path)
    assert lines[-1] == "PASS", lines
    assert "typ 1 spare flops left out, their clock pins tied low" in lines
    assert "typ clk_core 3 sinks: 2 unscheduled, 1 scheduled, 0 tree sources" in lines


def test_clock_report_fails_on_the_same_flop_when_it_is_no_spare(tmp_path):
    lines = run_script("clock_report.py", *CLOCK_PORT, "--netlist", renamed(tmp_path, "spares_clock_port.v", "u_xp.idle_q"),
                       "--spef", renamed(tmp_path, "spares_clock_port.spef", "u_xp\\.idle_q"), "--out", tmp_path)
    assert lines[-1] == "FAIL"
    assert "typ unclocked u_xp.idle_q/CLK: reached by no clock" in lines
    assert "FAIL: typ: no clock reaches 1 of the register clock pins" in lines


def test_the_integration_guide_reads_the_spare_line_of_the_clock_report(tmp_path):
    report = tmp_path / "clock_report.txt"
    lines = (CASES / "integration_clock_report.txt").read_text().splitlines()
    report.write_text("\n".join(lines[:1] + ["slow 120 spare flops left out, their clock pins tied low"] + lines[1:]) + "\n")
    assert integration_tables.insertion_block(report, "clk_core", "release_1_3")


def test_scan_shift_leaves_the_spare_flop_off_the_chains(tmp_path):
    lines = run_script("scan_shift.py", "--netlist", CASES / "spares_scan_port.v", "--chains", CASES / "sim_scan_chains.txt",
                       "--work", tmp_path)
    assert lines[-1] == "PASS", lines
    assert "rtr_port: 1 spare flops (spare_*) left out of the flops to chain" in lines


def test_scan_shift_fails_on_the_same_flop_when_it_is_no_spare(tmp_path):
    lines = run_script("scan_shift.py", "--netlist", renamed(tmp_path, "spares_scan_port.v", "idle_q"),
                       "--chains", CASES / "sim_scan_chains.txt", "--work", tmp_path)
    assert lines[-1] == "FAIL"
    assert "error: rtr_port has 7 flops and its chains list 6" in lines


def test_scan_shift_fails_on_a_chain_file_that_lists_a_spare_flop(tmp_path):
    chains = tmp_path / "scan_chains.txt"
    chains.write_text((CASES / "sim_scan_chains.txt").read_text()
                      .replace("chain 2 clock clk_cfg flops 1", "chain 2 clock clk_cfg flops 2") + "  spare_c00_dff0\n")
    lines = run_script("scan_shift.py", "--netlist", CASES / "spares_scan_port.v", "--chains", chains, "--work", tmp_path)
    assert lines[-1] == "FAIL"
    assert "error: the chain file of rtr_port lists 1 spare flops, first spare_c00_dff0" in lines


# INTEGRATION GUIDE TABLE

def test_integration_tables_give_the_spare_table(placed, tmp_path):
    lines = integration_tables.spares_block([{"name": "spares_design", "odb": placed / "placed.odb"}], tmp_path, 120)
    text = "\n".join(lines)
    assert lines[0] == ".. list-table:: Spare cells of ``spares_design``, 3 clusters"
    assert "   * - ``sg13g2_sdfrbpq_1``\n     - 1\n     - 3\n     - 0\n     - 190.5\n" in text
    assert "   * - All spares\n     - 14\n     - 42\n     - 0\n     - 555.2\n     - 1.47% of 37,905 um2 (limit 2%)" in text
    assert "   * - ``spare_c02``\n     - 255.7\n     - 428.8\n     - 14\n     - 0\n     - 11" in text
    assert "used by its metal-only fix" not in text


def test_integration_tables_find_the_fix_report_of_a_spare_variant():
    odb = Path("build/rtr_top/results/ihp-sg13g2/rtr_top/spare/6_final.odb")
    assert integration_tables.fix_report(odb) == Path("build/rtr_top/reports/ihp-sg13g2/rtr_top/spare/spare_eco.rpt")
    assert integration_tables.fix_report(Path("build/rtr_top/results/ihp-sg13g2/rtr_top/eco/6_final.odb")) is None


def test_integration_tables_give_no_spare_table_without_the_fix_report(placed, tmp_path):
    spare = tmp_path / "results" / "ihp-sg13g2" / "spares_design" / "spare"
    spare.mkdir(parents=True)
    (spare / "6_final.odb").symlink_to(placed / "placed.odb")
    with pytest.raises(integration_tables.IntegrationError, match="spares_design fix report: no file"):
        integration_tables.spares_block([{"name": "spares_design", "odb": spare / "6_final.odb"}], tmp_path, 120)


def test_integration_tables_give_no_spare_table_with_a_cluster_taken_out(placed, tmp_path):
    with pytest.raises(integration_tables.IntegrationError, match=r"spares_design spares: cluster 00 is missing"):
        integration_tables.spares_block([{"name": "spares_design", "odb": placed / "one_cluster_out.odb"}], tmp_path, 120)
