import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import handoff  # noqa: E402
import integration_tables  # noqa: E402
import standalone_sdc  # noqa: E402
from flat_timing import PLATFORM  # noqa: E402

PORT_RESULTS = Path("build/rtr_port/results/ihp-sg13g2/rtr_port/eco")
TOP_RESULTS = Path("build/rtr_top/results/ihp-sg13g2/rtr_top/eco")


def run_script(name, *arguments):
    done = subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)], cwd=ROOT,
                          capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout.strip().splitlines()


# A SMALL TREE OF FINAL RESULTS
# Databases and GDS are stand-in bytes: the input checks read only their presence and dates

@pytest.fixture
def tree(tmp_path):
    root = tmp_path / "project"
    files = {
        "signoff/rtr_port.toml": "handoff_port.toml",
        "signoff/rtr_top.toml": "handoff_top.toml",
        "constraints/rtr_port.func.sdc": "handoff_port.func.sdc",
        "constraints/rtr_port.shift.sdc": "handoff_port.shift.sdc",
        "constraints/rtr_top.func.sdc": "handoff_top.func.sdc",
        "constraints/rtr_top.shift.sdc": "handoff_top.shift.sdc",
        "doc/integration.rst": "handoff_guide.rst",
        PORT_RESULTS / "rtr_port.lef": "handoff_port.lef",
        PORT_RESULTS / "scan_chains.txt": "handoff_port_chains.txt",
        TOP_RESULTS / "scan_chains.txt": "handoff_top_chains.txt",
    }
    for corner in ("slow", "typ", "fast"):
        files[PORT_RESULTS / f"rtr_port_{corner}.lib"] = f"handoff_port_{corner}.lib"
    for target, case in files.items():
        (root / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(CASES / case, root / target)
    for results in (PORT_RESULTS, TOP_RESULTS):
        (root / results / "6_final.odb").write_bytes(b"database")
        (root / results / "6_final.gds").write_bytes(b"layout")
    (root / "runs").mkdir()
    (root / "runs" / "rtr_top_final_53.rst").write_text("record\n")
    (root / "runs" / "rtr_top_final_52.rst").write_text("record\n")

    for level, results in (("rtr_port", PORT_RESULTS), ("rtr_top", TOP_RESULTS)):
        folder = root / "build" / "signoff" / level
        (folder / "layout").mkdir(parents=True)
        (folder / "layout" / "export.tcl").write_text(f'set ::so::odb "{root / results / "6_final.odb"}"\n')
        (folder / "parasitics").mkdir()
        for corner in handoff.CORNERS.values():
            shutil.copyfile(CASES / f"handoff_{level.split('_')[1]}.spef", folder / "parasitics" / f"{corner}.spef")

    # Every view is an hour younger than its database
    for path in root.rglob("*"):
        if path.is_file():
            os.utime(path, (1_000_000, 1_000_000 + (0 if path.suffix == ".odb" else 3600)))
    return root


def check(root, *extra):
    return run_script("handoff.py", "--root", root, "--out", root / "build" / "handoff", "--inputs-only", *extra)


def test_handoff_inputs_pass_on_a_complete_tree(tree):
    code, lines = check(tree, "--run", "rtr_top_final_53")
    assert lines[-1] == "INPUTS PASS", lines
    assert code == 0


def test_handoff_fails_without_the_parasitics_of_a_corner(tree):
    missing = tree / "build" / "signoff" / "rtr_top" / "parasitics" / "typ_1p20V_25C.spef"
    missing.unlink()
    code, lines = check(tree)
    assert lines[-1] == "FAIL"
    assert code != 0
    assert f"FAIL: rtr_top parasitics at typ_1p20V_25C: no file {missing}" in lines


def test_handoff_fails_on_a_view_older_than_its_database(tree):
    stale = tree / PORT_RESULTS / "rtr_port_fast.lib"
    os.utime(stale, (999_000, 999_000))
    code, lines = check(tree)
    assert code != 0
    assert any(line.startswith("FAIL: rtr_port Liberty view at fast") and "is older than its database" in line
               for line in lines), lines


def test_handoff_fails_on_a_timing_view_without_shift_arcs(tree):
    shutil.copyfile(CASES / "handoff_port_func_only.lib", tree / PORT_RESULTS / "rtr_port_slow.lib")
    os.utime(tree / PORT_RESULTS / "rtr_port_slow.lib", (1_003_600, 1_003_600))
    code, lines = check(tree)
    assert code != 0
    assert any("at slow" in line and "has no shift arcs" in line for line in lines), lines
    assert not any("at typ" in line for line in lines)


def test_handoff_fails_on_parasitics_of_another_database(tree):
    export = tree / "build" / "signoff" / "rtr_port" / "layout" / "export.tcl"
    export.write_text(f'set ::so::odb "{tree / "build/rtr_port/results/ihp-sg13g2/rtr_port/base/6_final.odb"}"\n')
    code, lines = check(tree)
    assert code != 0
    assert any(line.startswith("FAIL: rtr_port parasitics: sign-off extracted") for line in lines), lines


def test_handoff_stops_before_its_tools_without_a_database(tree):
    (tree / TOP_RESULTS / "6_final.odb").unlink()
    out = tree / "build" / "handoff"
    code, lines = run_script("handoff.py", "--root", tree, "--out", out)
    assert lines[-1] == "FAIL"
    assert code != 0
    assert any(line.startswith("FAIL: rtr_top database: no file") for line in lines)
    assert not (out / "MANIFEST.txt").exists()


def test_handoff_names_no_run_that_has_no_record(tree):
    code, lines = check(tree, "--run", "rtr_top_final_99")
    assert code != 0
    assert "FAIL: no run record runs/rtr_top_final_99.rst" in lines


# THE INTEGRATION GUIDE
# It goes with the views, so every run that it names must be the one that the hand-off packs

def test_handoff_passes_a_guide_that_names_the_run_it_packs(tree):
    code, lines = check(tree, "--run", "rtr_top_final_53")
    assert lines == ["INPUTS PASS"], lines
    assert code == 0


def test_handoff_fails_on_a_guide_that_names_another_run(tree):
    guide = tree / "doc" / "integration.rst"
    shutil.copyfile(CASES / "handoff_guide_other_run.rst", guide)
    code, lines = check(tree, "--run", "rtr_top_final_53")
    assert lines[-1] == "FAIL"
    assert code != 0
    # The generated block's header, the runs paragraph and the make command each name it
    assert f"FAIL: {guide} names run rtr_top_final_52 (line 5, 6, 8, 20), and the hand-off packs rtr_top_final_53" \
        in lines, lines


def test_handoff_fails_on_a_guide_without_the_runs_paragraph(tree):
    guide = tree / "doc" / "integration.rst"
    guide.write_text(guide.read_text().replace("Each figure names its run", "Figures come from"))
    code, lines = check(tree, "--run", "rtr_top_final_53")
    assert code != 0
    assert f"FAIL: {guide} has 0 paragraphs that say 'Each figure names its run', not one" in lines


# SCAN CHAIN ROWS

def traced(*flops, port="scan_out[0]", clock="clk_core"):
    return {"steps": [{"flop": flop, "clock": clock} for flop in flops] + [{"port": port}], "fault": None}


def test_scan_rows_follow_a_partition_chain_through_the_top():
    listed = handoff.read_chain_list(CASES / "handoff_port_chains.txt")
    faults = []
    port_rows = handoff.chain_rows("rtr_port", listed, {
        "0": traced(r"u_credit.count_q\[0\]$_DFFE_PN0P_", r"u_credit.count_q\[1\]$_DFFE_PN0P_"),
        "1": traced(r"u_decoder.sym_q\[1\]$_DFF_PN0_", port="scan_out[1]", clock="rx_clk")}, {}, faults)
    assert faults == []
    assert port_rows[0]["first"] == "u_credit.count_q[0]$_DFFE_PN0P_"
    assert port_rows[1]["scan_out"] == "scan_out[1]"

    passing = {"steps": [{"block": "u_port2", "master": "rtr_port", "index": 1, "clocks": {"rx_clk": "rx_clk2"}},
                         {"port": "scan_out[7]"}], "fault": None}
    top_rows = handoff.chain_rows("rtr_top", {7: {"clock": "partition", "length": 0, "flops": []}}, {"7": passing},
                                  {("rtr_port", row["chain"]): row for row in port_rows}, faults)
    assert faults == []
    assert top_rows == [{"chain": 7, "clock": "rx_clk2", "length": 1, "scan_in": "scan_in[7]",
                         "scan_out": "scan_out[7]", "first": "u_port2/u_decoder.sym_q[1]$_DFF_PN0_",
                         "last": "u_port2/u_decoder.sym_q[1]$_DFF_PN0_", "derived": "ports,clock,length,first,last"}]


def test_scan_rows_fail_where_the_database_and_the_list_part():
    listed = handoff.read_chain_list(CASES / "handoff_port_chains.txt")
    faults = []
    rows = handoff.chain_rows("rtr_port", listed, {
        "0": traced(r"u_credit.count_q\[1\]$_DFFE_PN0P_", r"u_credit.count_q\[0\]$_DFFE_PN0P_"),
        "1": traced(r"u_decoder.sym_q\[1\]$_DFF_PN0_", port="scan_out[1]", clock="clk_core")}, {}, faults)
    assert rows == []
    assert faults == ["rtr_port chain 0: the database chains 2 flops, the flow's list 2; they part at position 0",
                      "rtr_port chain 1: the list says clock rx_clk, the flops are clocked from clk_core"]


# SKEW SCHEDULE TABLE

def test_schedule_table_matches_register_names_to_the_report(tmp_path):
    out = tmp_path / "skew_schedule.rst"
    code, lines = run_script("schedule_table.py", "--schedule", CASES / "handoff_schedule.csv",
                             "--log", CASES / "handoff_clock_report.txt", "--run", "rtr_top_final_53", "--out", out)
    assert lines[-1] == f"PASS: {out}", lines
    assert code == 0
    text = out.read_text()
    assert text.startswith(".. Generated by scripts/schedule_table.py")
    assert "``g_xp[0].u_xp.xp_req/CLK`` (rtr_port)" in text
    assert "     - +0.330 to +0.528" in text
    assert "0.178 ns slow (1 at 0.15 ns or more)" in text


def test_schedule_table_fails_on_a_sink_with_no_measured_line(tmp_path):
    out = tmp_path / "skew_schedule.rst"
    code, lines = run_script("schedule_table.py", "--schedule", CASES / "handoff_schedule.csv",
                             "--log", CASES / "handoff_clock_report_missing.txt", "--run", "rtr_top_final_53", "--out", out)
    assert code != 0
    assert lines[-1] == "FAIL: u_port2/g_xp[0].u_xp.head_q[3]$_DFFE_PN0P_/CLK: no measured line at typ"
    assert not out.exists()



# STAND-ALONE SDC
# A small placed block, timed without parasitics, whose constraints count from the mean clock arrival through the
# sign-off helper that the project's constraints source

def standalone(tmp_path, *extra):
    helpers, calls = standalone_sdc.helpers([ROOT / "constraints" / "rtr_port.func.sdc"])
    assert calls and len(helpers) == 1, helpers
    return run_script("standalone_sdc.py", "--layout", CASES / "sdc_block.def",
                      "--lef", PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef",
                      "--liberty", f"slow={PLATFORM / 'lib' / 'sg13g2_stdcell_slow_1p08V_125C.lib'}",
                      "--sdc", CASES / "sdc_block.func.sdc", "--helper", helpers[0],
                      "--out", tmp_path / "sdc_block.{corner}.sdc", "--work", tmp_path / "work", *extra)


def test_standalone_sdc_times_every_port_as_the_original(tmp_path):
    code, lines = standalone(tmp_path)
    assert lines[-1] == "PASS", lines
    assert code == 0
    assert "slow: 4 ports timed" in lines
    text = (tmp_path / "sdc_block.slow.sdc").read_text()
    assert "at_mean_arrival" not in text
    assert "set_input_delay 1.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {in_ff/CLK}] " \
           "[get_ports {d_in}]" in text


def test_standalone_sdc_fails_on_an_input_delay_moved_by_50_ps(tmp_path):
    code, lines = standalone(tmp_path)
    assert code == 0, lines
    written = tmp_path / "sdc_block.slow.sdc"
    text = written.read_text()
    moved = re.sub(r"(?m)^set_input_delay 1\.000000 (.* -max .*\{d_in\}\]$)", r"set_input_delay 1.050000 \1", text)
    assert moved != text
    written.write_text(moved)

    code, lines = standalone(tmp_path, "--check-only")
    assert lines[-1] == "FAIL"
    assert code != 0
    failures = [line for line in lines if line.startswith("FAIL: ")]
    assert len(failures) == 1, failures
    assert re.fullmatch(r"FAIL: d_in setup at slow: worst slack (\S+) ns with the original SDC, (\S+) ns with the "
                        r"stand-alone one, 50\.0 ps apart", failures[0]), failures


def test_standalone_sdc_fails_without_the_file_to_check(tmp_path):
    code, lines = standalone(tmp_path, "--check-only")
    assert code != 0
    assert lines[-2:] == [f"FAIL: no file {tmp_path / 'sdc_block.slow.sdc'}", "FAIL"]


# INTEGRATION GUIDE TABLES

def test_integration_tables_read_the_flat_clock_report():
    lines = integration_tables.insertion_block(CASES / "integration_clock_report.txt", "clk_core", "release_1_3")
    text = "\n".join(lines)
    assert "     - Mean of the unscheduled sinks (budget 4.6 ns at slow)" in text
    assert "   * - slow\n     - 4.006 ns\n     - 3.793 to 4.261 ns\n     - 0.468 ns\n     - 4.471 ns" in text
    assert "``u_cfg_div.divider$_DFF_P_/CLK`` 0.184 ns" in text


def test_integration_tables_fail_on_a_clock_report_line_they_do_not_understand(tmp_path):
    report = tmp_path / "clock_report.txt"
    text = (CASES / "integration_clock_report.txt").read_text()
    report.write_text(text.replace("typ clk_core earliest 2.418 ns at", "typ clk_core earliest 2.418ns at"))
    with pytest.raises(integration_tables.IntegrationError, match=r"line 14: not understood: typ clk_core earliest"):
        integration_tables.insertion_block(report, "clk_core", "release_1_3")


def test_integration_tables_fail_on_a_clock_report_without_a_corner(tmp_path):
    report = tmp_path / "clock_report.txt"
    report.write_text("".join(line + "\n" for line in (CASES / "integration_clock_report.txt").read_text().splitlines()
                              if not line.startswith("FIGURE clk_core_skew_fast_ns")))
    with pytest.raises(integration_tables.IntegrationError, match=r"no 'clk_core_skew_fast_ns' at the fast corner"):
        integration_tables.insertion_block(report, "clk_core", "release_1_3")


def test_integration_tables_need_a_place_for_every_table():
    guide = (CASES / "handoff_guide.rst").read_text()
    blocks = {"outline": ["new outline"], "ir": ["new drop"]}
    with pytest.raises(integration_tables.IntegrationError, match=r"no place for the block ir"):
        integration_tables.replace_blocks(guide, blocks, "rtr_top_final_53")
    written = integration_tables.replace_blocks(guide, {"outline": ["new outline"]}, "rtr_top_final_54")
    assert "from run rtr_top_final_54; do not edit (outline)\n\nnew outline\n\n.. end of generated block (outline)" \
        in written
    assert "100.00 um by 50.00 um" not in written

