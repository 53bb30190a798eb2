import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

FLAT_DESIGN = [
    "--top", "sta_top", "--block", "sta_block",
    "--netlist", str(CASES / "sta_top.v"), "--block-netlist", str(CASES / "sta_block.v"),
    "--spef", str(CASES / "sta_top.spef"), "--block-spef", str(CASES / "sta_block.spef"),
    "--sdc", str(CASES / "sta_top.{mode}.sdc"), "--block-sdc", str(CASES / "sta_block.func.sdc"),
]
CLOCK_TOP = [
    "--top-level", "sta_top", "--block", "sta_block", "--level", "sta_top",
    "--netlist", str(CASES / "sta_top.v"), "--block-netlist", str(CASES / "sta_block.v"),
    "--spef", str(CASES / "sta_top.spef"), "--block-spef", str(CASES / "sta_block.spef"),
    "--sdc", str(CASES / "sta_top.func.sdc"), "--block-sdc", str(CASES / "sta_block.func.sdc"),
]


def run(script, *arguments, environment=None):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *arguments],
                            capture_output=True, text=True, timeout=120, env={**os.environ, **(environment or {})})
    lines = result.stdout.strip().splitlines()
    assert lines and lines[-1] in ("PASS", "FAIL"), result.stdout + result.stderr
    assert (result.returncode == 0) == (lines[-1] == "PASS")
    return lines[-1], result.stdout


def figures(output):
    return dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M))


# FLAT TIMING

def test_flat_timing_passes_with_the_block_crossings(tmp_path):
    verdict, output = run("flat_timing.py", *FLAT_DESIGN, "--modes", "func", "--out", str(tmp_path))
    assert verdict == "PASS", output
    found = figures(output)
    assert float(found["setup_wns_func_slow_ns"]) > 0
    assert float(found["hold_wns_func_fast_ns"]) > 0
    assert "func_slow block copy u_block1" in output
    assert "set_max_delay 8.0 -ignore_clock_latency -from [get_clocks [list [copy_clock $copy rx_clk]]]" \
        in (tmp_path / "func_slow.tcl").read_text()


def test_flat_timing_fails_on_a_short_period(tmp_path):
    verdict, output = run("flat_timing.py", *FLAT_DESIGN, "--modes", "tight", "--corners", "slow", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "FAIL: tight_slow: setup WNS -1.2509 ns over 6 endpoints" in output
    assert "tight_slow setup -1.2509 u_block0/core_ff/Q to u_block1/core_ff/D" in output


def test_flat_timing_loads_the_clock_root_alike_early_and_late(tmp_path):
    verdict, output = run("flat_timing.py", *FLAT_DESIGN, "--modes", "tight", "--corners", "slow", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" in (tmp_path / "tight_slow.tcl").read_text()

    # The worst path launches and captures through root_buf, once late and once early
    worst = (tmp_path / "tight_slow.rpt").read_text().split("slack (VIOLATED)")[0]
    loads = re.findall(r"^\s+6\s+(\S+)\s.*\broot_buf/X\b", worst, re.M)
    assert len(loads) == 2 and loads[0] == loads[1], loads


def test_flat_timing_fails_without_the_flows_cell_library(tmp_path):
    verdict, output = run("flat_timing.py", *FLAT_DESIGN, "--modes", "func", "--corners", "slow", "--out", str(tmp_path),
                          environment={"FLOW_HOME": str(tmp_path / "flow")})
    assert verdict == "FAIL"
    assert f"slow Liberty: no file {tmp_path}/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" in output
    assert "FIGURE" not in output


def test_flat_timing_fails_without_parasitics(tmp_path):
    arguments = [str(tmp_path / "missing.spef") if value.endswith("sta_block.spef") else value for value in FLAT_DESIGN]
    verdict, output = run("flat_timing.py", *arguments, "--modes", "func", "--corners", "slow", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "block SPEF: no file" in output
    assert "FIGURE" not in output


def test_flat_timing_fails_on_an_unannotated_net(tmp_path):
    spef = (CASES / "sta_top.spef").read_text()
    partial = tmp_path / "partial.spef"
    partial.write_text(re.sub(r"\*D_NET middle_word .*?\*END\n", "", spef, flags=re.S))
    arguments = [str(partial) if value.endswith("sta_top.spef") else value for value in FLAT_DESIGN]
    verdict, output = run("flat_timing.py", *arguments, "--modes", "func", "--corners", "slow", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "FAIL: func_slow: 1 loaded nets without parasitics" in output


def test_flat_timing_fails_on_a_block_exception_on_inner_pins(tmp_path):
    sdc = tmp_path / "block.sdc"
    sdc.write_text((CASES / "sta_block.func.sdc").read_text() + "set_false_path -through [get_pins sync_ff/D]\n")
    arguments = [str(sdc) if value.endswith("sta_block.func.sdc") else value for value in FLAT_DESIGN]
    verdict, output = run("flat_timing.py", *arguments, "--modes", "func", "--corners", "slow", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "no flat form for 'set_false_path -through [get_pins sync_ff/D]'" in output


# CLOCK REPORT

def test_clock_report_passes_with_the_late_sink_scheduled(tmp_path):
    verdict, output = run("clock_report.py", *CLOCK_TOP, "--schedule", str(CASES / "sta_schedule.csv"), "--out", str(tmp_path))
    assert verdict == "PASS", output
    found = figures(output)
    assert found["clk_core_scheduled_sinks_slow"] == "2"
    assert float(found["clk_core_skew_slow_ns"]) < 0.6
    assert float(found["clk_core_insertion_ns"]) > float(found["clk_core_mean_ns"])
    assert "rx_clk1_skew_fast_ns" in found
    assert "slow scheduled u_block1/core_ff/CLK planned +1.200" in output


def test_clock_report_passes_at_the_block_alone(tmp_path):
    verdict, output = run("clock_report.py", "--top-level", "sta_top", "--block", "sta_block", "--level", "sta_block",
                          "--netlist", str(CASES / "sta_block.v"), "--spef", str(CASES / "sta_block.spef"),
                          "--sdc", str(CASES / "sta_block.func.sdc"), "--schedule", str(CASES / "sta_schedule.csv"),
                          "--out", str(tmp_path))
    assert verdict == "PASS", output
    assert "typ scheduled core_ff/CLK planned +0.800" in output


def test_clock_report_fails_on_an_unscheduled_late_sink(tmp_path):
    schedule = tmp_path / "schedule.csv"
    schedule.write_text((CASES / "sta_schedule.csv").read_text().splitlines()[0] + "\n")
    verdict, output = run("clock_report.py", *CLOCK_TOP, "--schedule", str(schedule), "--corners", "slow", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "FAIL: slow: clk_core skew 1.296 ns among unscheduled sinks is over 0.6 ns" in output


def test_clock_report_fails_on_bad_schedule_rows(tmp_path):
    verdict, output = run("clock_report.py", *CLOCK_TOP, "--schedule", str(CASES / "sta_schedule_bad.csv"),
                          "--corners", "slow", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "line 2 (core_ff/CLK): no reason" in output
    assert "line 3 (sync_ff/CLK): slow_ns 1.6 lies outside -1.5 to +1.2 ns" in output
    assert "line 4 (u_block0/table/A_CLK): an SRAM port A clock is scheduled late" in output
    assert "line 5 (in_ff/CLK): level 'sta_chip' is neither sta_top nor sta_block" in output
    assert "scheduled sink u_block0/table/A_CLK is no clk_core sink" in output


def test_clock_report_fails_without_a_netlist(tmp_path):
    arguments = [str(tmp_path / "missing.v") if value.endswith("sta_top.v") else value for value in CLOCK_TOP]
    verdict, output = run("clock_report.py", *arguments, "--schedule", str(CASES / "sta_schedule.csv"),
                          "--corners", "slow", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "netlist: no file" in output


# HOLD BUFFERS

def test_hold_buffers_fail_over_the_limit(tmp_path):
    verdict, output = run("hold_buffers.py", "--levels", "over", "--layout", str(CASES / "sta_hold_{level}.def"),
                          "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert figures(output)["over_hold_area_pct"] == "21.18"
    assert "FAIL: over: hold buffers take 21.18% of the standard-cell area" in output


def test_hold_buffers_pass_under_the_limit(tmp_path):
    verdict, output = run("hold_buffers.py", "--levels", "under", "--layout", str(CASES / "sta_hold_{level}.def"),
                          "--out", str(tmp_path))
    assert verdict == "PASS", output
    assert figures(output)["under_hold_area_pct"] == "9.52"
    assert "2 hold buffers (1 named by the repair, 1 delay cells on data nets), 1 delay cells in clock trees left out" in output


def test_hold_buffers_fail_without_a_layout(tmp_path):
    verdict, output = run("hold_buffers.py", "--levels", "absent", "--layout", str(CASES / "sta_hold_{level}.def"),
                          "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "absent layout: no file" in output


# UTILIZATION

def test_utilization_outside_macros_and_halos(tmp_path):
    verdict, output = run("utilization.py", "--levels", "utilization", "--layout", str(CASES / "sta_{level}.def"),
                          "--out", str(tmp_path))
    assert verdict == "PASS", output
    found = figures(output)
    cell_area = 3 * 12.96 * 3.78 + 2 * 1.92 * 3.78 + 4.32 * 3.78
    free_area = 460.8 * 249.48 - (412.61 * 229.77 + 20 * 20)
    assert float(found["utilization_utilization_pct"]) == round(100 * cell_area / free_area, 2)

    # The proposed die keeps the core margins and the macro with its halo, so its core is 52% full
    width, height = (float(size) for size in found["utilization_die_at_52_pct_um"].split("x"))
    proposed_free = (width - 19.2) * (height - 20.52) - (412.61 * 229.77 + 20 * 20)
    assert abs(100 * cell_area / proposed_free - 52) < 0.5
    assert abs(height / width - 270 / 480) < 0.001


def test_utilization_fails_over_a_maximum(tmp_path):
    verdict, output = run("utilization.py", "--levels", "utilization", "--layout", str(CASES / "sta_{level}.def"),
                          "--max-pct", "0.5", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "FAIL: utilization: utilization 0.90% is over 0.5%" in output


def test_utilization_judges_a_target_band(tmp_path):
    verdict, output = run("utilization.py", "--levels", "utilization", "--layout", str(CASES / "sta_{level}.def"),
                          "--band", "utilization:0.5:1.5", "--out", str(tmp_path))
    assert verdict == "PASS", output
    assert "utilization: utilization 0.90% within its target of 0.5% to 1.5%" in output


def test_utilization_fails_outside_a_target_band(tmp_path):
    verdict, output = run("utilization.py", "--levels", "utilization", "--layout", str(CASES / "sta_{level}.def"),
                          "--band", "utilization:51:53", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "FAIL: utilization: utilization 0.90% is outside its target of 51% to 53%" in output


def test_utilization_fails_on_a_band_for_a_level_not_measured(tmp_path):
    verdict, output = run("utilization.py", "--levels", "utilization", "--layout", str(CASES / "sta_{level}.def"),
                          "--band", "absent:51:53", "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "absent: a band is given for a level that is not measured" in output


def test_utilization_fails_on_an_unknown_cell(tmp_path):
    layout = tmp_path / "sta_unknown.def"
    layout.write_text((CASES / "sta_utilization.def").read_text().replace("sg13g2_buf_1", "sg13g2_buf_0"))
    verdict, output = run("utilization.py", "--levels", "unknown", "--layout", str(tmp_path / "sta_{level}.def"),
                          "--out", str(tmp_path))
    assert verdict == "FAIL"
    assert "FIGURE" not in output
