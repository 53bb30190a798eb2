import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

from merge_liberty import parse  # noqa: E402

LIB = CASES / "liberty_func.lib"
HEADER = "port\tclock\tclock_edge\toutput_edge\tmin_ns\tmax_ns\n"
ROWS = {
    ("data_out[0]", "rise"): (0.80, 1.10),
    ("data_out[0]", "fall"): (0.85, 1.11),
    ("data_out[1]", "rise"): (0.70, 1.00),
    ("data_out[1]", "fall"): (0.71, 1.01),
}


def table(tmp_path, rows=ROWS, name="outputs.tsv"):
    path = tmp_path / name
    path.write_text(HEADER + "".join(f"{port}\tclk_core\trise\t{edge}\t{early}\t{late}\n"
                                     for (port, edge), (early, late) in rows.items()))
    return path


def run(tmp_path, tables):
    output = tmp_path / "hold.lib"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "hold_view.py"), "--lib", str(LIB),
                             "--tables", *map(str, tables), "--output", str(output)],
                            capture_output=True, text=True, timeout=60)
    return result, output


def arc_values(path, port):
    _, library = parse(path)
    cell = library.groups("cell")[0]
    pins = {pin.args.strip('"'): pin for owner in [cell, *cell.groups("bus")] for pin in owner.groups("pin")}
    timing = pins[port].groups("timing")[0]
    return {table.name: [float(value) for value in table.children[0].args.strip('"').split(",")]
            for table in timing.groups()}


def test_output_arcs_move_to_the_earliest_path(tmp_path):
    result, output = run(tmp_path, [table(tmp_path)])
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout
    before, after = arc_values(LIB, "data_out[0]"), arc_values(output, "data_out[0]")
    assert after["cell_rise"] == [round(value - 0.30, 5) for value in before["cell_rise"]]
    assert after["cell_fall"] == [round(value - 0.26, 5) for value in before["cell_fall"]]
    assert after["rise_transition"] == before["rise_transition"]
    assert after["fall_transition"] == before["fall_transition"]
    assert arc_values(output, "data_out[1]")["cell_rise"] == [0.7, 0.9]
    assert output.read_text().startswith("/* Hold view:")


def test_an_arc_without_a_measured_earliest_path_fails(tmp_path):
    rows = {key: value for key, value in ROWS.items() if key != ("data_out[1]", "fall")}
    result, output = run(tmp_path, [table(tmp_path, rows)])
    assert result.returncode == 1
    assert "pin(data_out[1]) has an arc from clk_core rise to fall" in result.stdout
    assert not output.exists()


def test_an_earliest_arrival_after_the_latest_fails(tmp_path):
    rows = dict(ROWS)
    rows[("data_out[0]", "rise")] = (1.20, 1.10)
    result, _ = run(tmp_path, [table(tmp_path, rows)])
    assert result.returncode == 1
    assert "arrives earliest at 1.2 ns, after its latest 1.1 ns" in result.stdout


def test_an_edge_listed_in_two_tables_fails(tmp_path):
    result, _ = run(tmp_path, [table(tmp_path), table(tmp_path, name="again.tsv")])
    assert result.returncode == 1
    assert "appears twice" in result.stdout


def test_a_port_that_the_view_lacks_fails(tmp_path):
    rows = dict(ROWS)
    rows[("data_out[7]", "rise")] = (0.5, 0.6)
    result, _ = run(tmp_path, [table(tmp_path, rows)])
    assert result.returncode == 1
    assert "ports that the view lacks, first data_out[7]" in result.stdout
