import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PDK_LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"

TOP = [
    "--top-level", "clock_top", "--block", "clock_port", "--level", "clock_top",
    "--netlist", str(CASES / "clock_top.v"), "--block-netlist", str(CASES / "clock_port.v"),
    "--spef", str(CASES / "clock_top.spef"), "--block-spef", str(CASES / "clock_port.spef"),
    "--sdc", str(CASES / "clock_top.func.sdc"), "--block-sdc", str(CASES / "clock_port.func.sdc"),
]
PORT = [
    "--top-level", "clock_top", "--block", "clock_port", "--level", "clock_port",
    "--netlist", str(CASES / "clock_port.v"), "--spef", str(CASES / "clock_port.spef"),
    "--sdc", str(CASES / "clock_port.func.sdc"),
]
SCHEDULE = str(CASES / "clock_schedule.csv")


def replaced(arguments, name, path):
    return [str(path) if value.endswith(name) else value for value in arguments]


def report(tmp_path, arguments, schedule=SCHEDULE, corners=("slow",)):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_report.py"), *arguments,
                             "--schedule", str(schedule), "--corners", *corners, "--out", str(tmp_path)],
                            capture_output=True, text=True, timeout=120)
    lines = result.stdout.strip().splitlines()
    assert lines and lines[-1] in ("PASS", "FAIL"), result.stdout + result.stderr
    assert (result.returncode == 0) == (lines[-1] == "PASS")
    return lines[-1], result.stdout


def figures(output):
    return dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M))


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL: ")]


# CLOCK REPORT

def test_clock_report_passes_with_the_divider_on_its_own_line(tmp_path):
    verdict, output = report(tmp_path, TOP, corners=("slow", "typ", "fast"))
    assert verdict == "PASS", output
    found = figures(output)
    assert found["clk_core_tree_sources_slow"] == "1"
    assert found["clk_core_scheduled_sinks_slow"] == "2"
    assert float(found["clk_core_skew_slow_ns"]) < 0.6
    assert "slow clk_core 8 sinks: 5 unscheduled, 2 scheduled, 1 tree sources" in output
    assert "slow scheduled u_port1/u_xp.xp_req$_DFF_PN0_/CLK planned +0.600" in output
    assert "slow clk_core earliest 0.870 ns at u_out.word_q$_DFF_PN0_/CLK" in output
    assert re.search(r"^clk_core tree source u_cfg_div\.divider\$_DFF_P_/CLK arrives slow 0\.148, typ \d\.\d{3}, "
                     r"fast \d\.\d{3} ns; left out of the unscheduled clk_core sinks as the register that makes "
                     r"clk_cfg from clk_core$", output, re.M)


def test_clock_report_passes_at_the_partition_alone(tmp_path):
    verdict, output = report(tmp_path, PORT, corners=("typ",))
    assert verdict == "PASS", output
    assert "typ scheduled u_xp.xp_req$_DFF_PN0_/CLK planned +0.400" in output


def test_clock_report_fails_without_the_generated_clock(tmp_path):
    arguments = replaced(TOP, "clock_top.func.sdc", CASES / "clock_top_no_cfg_clock.func.sdc")
    verdict, output = report(tmp_path, arguments)
    assert verdict == "FAIL"
    assert "slow unclocked u_regs.cfg_q$_DFF_PN0_/CLK: reached by no clock" in output
    assert "FAIL: slow: no clock reaches 1 of the register clock pins" in output
    assert "slow clk_core earliest 0.148 ns at u_cfg_div.divider$_DFF_P_/CLK" in output
    assert "FAIL: slow: clk_core skew 0.932 ns among unscheduled sinks is over 0.6 ns" in output


def test_clock_report_fails_over_the_insertion_limit(tmp_path):
    verdict, output = report(tmp_path, replaced(TOP, "clock_top.spef", CASES / "clock_top_heavy_root.spef"))
    assert verdict == "FAIL"
    assert failures(output) == [
        "FAIL: slow: clk_core insertion 6.076 ns at u_port0/u_xp.xp_req$_DFF_PN0_/CLK is over 5.1 ns",
        "FAIL: slow: mean clk_core arrival 5.416 ns is over the 4.350 ns budget",
    ]


def test_clock_report_fails_on_an_unscheduled_late_sink(tmp_path):
    verdict, output = report(tmp_path, TOP, CASES / "clock_schedule_unscheduled.csv")
    assert verdict == "FAIL"
    assert failures(output) == ["FAIL: slow: clk_core skew 0.828 ns among unscheduled sinks is over 0.6 ns"]


def test_clock_report_fails_on_lane_skew(tmp_path):
    verdict, output = report(tmp_path, replaced(PORT, "clock_port.spef", CASES / "clock_port_lane_load.spef"))
    assert verdict == "FAIL"
    assert failures(output) == ["FAIL: slow: rx_clk skew 0.909 ns is over 0.5 ns"]


def test_clock_report_fails_off_the_plan(tmp_path):
    verdict, output = report(tmp_path, TOP, CASES / "clock_schedule_off_plan.csv")
    assert verdict == "FAIL"
    assert failures(output) == [
        f"FAIL: slow: u_port{copy}/u_xp.xp_req$_DFF_PN0_/CLK arrives +0.660 ns from the mean, planned +0.300 ns"
        for copy in (0, 1)
    ]


def test_clock_report_fails_on_a_row_with_no_pin(tmp_path):
    verdict, output = report(tmp_path, TOP, CASES / "clock_schedule_no_pin.csv")
    assert verdict == "FAIL"
    assert failures(output) == [
        f"FAIL: scheduled sink u_port{copy}/u_xp.head_q/CLK is no clk_core sink: no register or SRAM clock pin "
        "has that name (line 3)"
        for copy in (0, 1)
    ]


def test_clock_report_fails_on_a_row_with_two_pins(tmp_path):
    arguments = replaced(replaced(PORT, "clock_port.v", CASES / "clock_port_twin.v"),
                         "clock_port.spef", CASES / "clock_port_twin.spef")
    verdict, output = report(tmp_path, arguments)
    assert verdict == "FAIL"
    assert ("FAIL: scheduled sink u_xp.xp_req/CLK matches 2 clock pins: u_xp.xp_req$_DFFE_PN0P_/CLK, "
            "u_xp.xp_req$_DFF_PN0_/CLK (line 2)") in output


def test_clock_report_fails_on_a_sink_scheduled_twice(tmp_path):
    verdict, output = report(tmp_path, PORT, CASES / "clock_schedule_twice.csv")
    assert verdict == "FAIL"
    assert failures(output) == ["FAIL: scheduled sink u_xp.xp_req$_DFF_PN0_/CLK is scheduled on lines 2 and 3"]


def test_clock_report_fails_on_a_comma_in_a_reason(tmp_path):
    verdict, output = report(tmp_path, PORT, CASES / "clock_schedule_comma.csv")
    assert verdict == "FAIL"
    assert "clock_schedule_comma.csv line 2: 7 fields for 6; a reason may hold no comma" in output


# SCHEDULE IN THE FLOW

def flow_reader(tmp_path, schedule, netlist="clock_port.v"):
    script = tmp_path / "read_schedule.tcl"
    script.write_text("\n".join([
        f"read_lef {KIT_LEF / 'sg13g2_tech.lef'}",
        f"read_lef {KIT_LEF / 'sg13g2_stdcell.lef'}",
        f"read_liberty {PDK_LIBS / 'sg13g2_stdcell' / 'lib' / 'sg13g2_stdcell_slow_1p08V_125C.lib'}",
        f"read_verilog {CASES / netlist}",
        "link_design clock_port",
        f"source {ROOT / 'flow' / 'common' / 'clock_schedule.tcl'}",
        f"foreach row [read_skew_schedule {CASES / schedule} clock_port] {{ puts \"ROW [join $row |]\" }}",
    ]) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            cwd=tmp_path, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_flow_reader_finds_the_register_cell(tmp_path):
    code, output = flow_reader(tmp_path, "clock_schedule.csv")
    assert code == 0, output
    rows = re.findall(r"^ROW (.*)$", output, re.M)
    assert rows == ["u_xp.xp_req$_DFF_PN0_/CLK|A delay cell ahead of its clock pin makes it a late sink|0.6|0.4|0.3"]


@pytest.mark.parametrize("schedule, netlist, message", [
    ("clock_schedule_no_pin.csv", "clock_port.v",
     "[ERROR FLW-0923] skew schedule: {schedule} line 3 names u_xp.head_q/CLK, which is no register or SRAM clock pin"),
    ("clock_schedule.csv", "clock_port_twin.v",
     "[ERROR FLW-0928] skew schedule: {schedule} line 2 names u_xp.xp_req/CLK, which matches 2 clock pins: "
     "u_xp.xp_req$_DFFE_PN0P_/CLK, u_xp.xp_req$_DFF_PN0_/CLK"),
    ("clock_schedule_twice.csv", "clock_port.v",
     "[ERROR FLW-0929] skew schedule: {schedule} schedules u_xp.xp_req$_DFF_PN0_/CLK on line 2 and line 3"),
    ("clock_schedule_comma.csv", "clock_port.v",
     "[ERROR FLW-0921] skew schedule: {schedule} line 2 has 7 fields, not 6; no commas are allowed in a reason"),
])
def test_flow_reader_stops_on_a_bad_row(tmp_path, schedule, netlist, message):
    code, output = flow_reader(tmp_path, schedule, netlist)
    assert code != 0
    assert message.format(schedule=CASES / schedule) in output
    assert "ROW" not in output
