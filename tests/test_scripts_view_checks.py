import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

from merge_liberty import parse  # noqa: E402

TOP = """module liberty_top (clk_core, scan_clk, scan_en, scan_in, data_out);
  input clk_core;
  input scan_clk;
  input scan_en;
  input scan_in;
  output [1:0] data_out;
  liberty_block u_block (.clk_core(clk_core), .scan_clk(scan_clk), .scan_en(scan_en), .scan_in(scan_in),
    .data_out(data_out));
endmodule
"""


def rewrite(tmp_path, checks):
    lib = tmp_path / "model.lib"
    shutil.copy(CASES / "liberty_func.lib", lib)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "view_checks.py"), "--lib", str(lib),
                             "--checks", str(checks)], capture_output=True, text=True, timeout=60)
    return result, lib


def constraint_values(lib, check):
    _, library = parse(lib)
    pin = [pin for pin in library.groups("cell")[0].groups("pin") if pin.args == '"scan_in"'][0]
    timing = [group for group in pin.groups("timing") if group.attribute("timing_type") == check][0]
    found = {}
    for group in timing.groups():
        values = [child.args for child in group.children if child.name == "values"][0]
        found[group.name] = (group.args, [float(value) for value in values.strip('"').split(",")])
    return found


def test_checks_become_tables_over_the_input_slew(tmp_path):
    result, lib = rewrite(tmp_path, CASES / "view_checks.tsv")
    assert result.returncode == 0, result.stderr
    assert "4 check values made tables over the input's slew; 0 measured checks have no arc" in result.stdout
    assert lib.read_text().startswith("/* Check arcs rewritten by scripts/view_checks.py from view_checks.tsv")
    setup = constraint_values(lib, "setup_rising")
    assert setup["rise_constraint"][0] == "check_ocv_slew"
    assert setup["rise_constraint"][1] == [-0.1, 0.0, 0.1, 0.2, 0.3]
    assert setup["fall_constraint"][1] == [-0.1, 0.0, 0.1, 0.2, 0.3]
    hold = constraint_values(lib, "hold_rising")
    assert hold["rise_constraint"][1] == [0.7, 0.65, 0.6, 0.55, 0.5]
    assert hold["fall_constraint"][1] == [0.72, 0.67, 0.62, 0.57, 0.52]


def test_rewritten_view_reads_its_check_at_the_input_slew(tmp_path):
    result, lib = rewrite(tmp_path, CASES / "view_checks.tsv")
    assert result.returncode == 0, result.stderr
    (tmp_path / "liberty_top.v").write_text(TOP)
    script = tmp_path / "slew.tcl"
    script.write_text(f"""read_liberty {lib}
read_verilog {tmp_path / "liberty_top.v"}
link_design liberty_top
create_clock -name clk_core -period 40 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_input_delay -clock clk_core 1 [get_ports scan_in]
foreach slew {{0 0.5}} {{
  set_input_transition $slew [get_ports scan_in]
  puts "SLEW $slew"
  report_checks -path_delay max -rise_from [get_ports scan_in] -digits 3
}}
""")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stdout + run.stderr
    sharp, slow = run.stdout.split("SLEW 0.5")
    # The report shows the negative of the constraint: -0.1 ns at no slew and 0.1 ns at 0.5 ns
    setup_sharp = float(re.search(r"(-?\d+\.\d+)\s+\S+\s+library setup time", sharp).group(1))
    setup_slow = float(re.search(r"(-?\d+\.\d+)\s+\S+\s+library setup time", slow).group(1))
    assert (setup_sharp, setup_slow) == (0.1, -0.1)


# FAILURES

def test_an_arc_without_measurement_fails(tmp_path):
    result, lib = rewrite(tmp_path, CASES / "view_checks_missing.tsv")
    assert result.returncode == 1
    assert "pin(scan_in) hold to clk_core: the fall check has no measurement" in result.stderr
    assert lib.read_text() == (CASES / "liberty_func.lib").read_text()


def test_a_view_is_not_rewritten_twice(tmp_path):
    result, lib = rewrite(tmp_path, CASES / "view_checks.tsv")
    assert result.returncode == 0, result.stderr
    again = subprocess.run([sys.executable, str(ROOT / "scripts" / "view_checks.py"), "--lib", str(lib),
                            "--checks", str(CASES / "view_checks.tsv")], capture_output=True, text=True, timeout=60)
    assert again.returncode == 1
    assert "its check arcs are already rewritten" in again.stderr
