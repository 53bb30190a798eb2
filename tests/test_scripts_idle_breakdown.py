"""scripts/idle_breakdown.py --compare on small breakdowns written for this test (tests/cases/breakdown_*.json)."""
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "idle_breakdown.py"


def compare(before, after):
    result = subprocess.run([sys.executable, str(SCRIPT), "--compare", str(before), str(after)], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


def cells(text):
    """The list-table's rows as lists of cell texts."""
    rows = []
    for line in text.splitlines():
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[len("     - "):])
        elif line.strip() == "-" and rows:
            rows[-1].append("")
    return rows


def test_compare_folds_indices_and_adds_up():
    status, output, errors = compare(CASES / "breakdown_before.json", CASES / "breakdown_after.json")
    assert status == 0, errors
    rows = cells(output)
    header, body = rows[0], rows[1:]
    assert header[2:] == ["Idle, release 1.3 (mW)", "Idle, release 1.4 (mW)",
                          "Workload, release 1.3 (mW)", "Workload, release 1.4 (mW)"]
    named = {(row[0], row[1]): row[2:] for row in body}
    # Two FIFO entries' gates fold into one row
    assert named[("rx_clk/u_fifo.g_entry[*].u_gate.u_cell", "register")] == ["0.030", "0.020", "0.300", "0.310"]
    # Groups under the floor in both runs go to the last row but one, and the total closes every column
    assert body[-2][0].startswith("groups under")
    assert body[-2][2:] == ["0.010", "0.005", "0.010", "0.005"]
    assert body[-1][0] == "**Total**" and body[-1][2:] == ["1.000", "0.500", "5.000", "5.100"]
    assert "``u_core_gate.u_cell``: release 1.3 40 / 240 (16.67%); release 1.4 10 / 240 (4.17%)" in output
    assert "u_stopped_gate" not in output


def test_compare_fails_on_levels_that_differ(tmp_path):
    other = json.loads((CASES / "breakdown_after.json").read_text())
    other["level"] = "rtr_top"
    path = tmp_path / "top.json"
    path.write_text(json.dumps(other))
    status, _, errors = compare(CASES / "breakdown_before.json", path)
    assert status == 1 and "different levels" in errors


def test_compare_fails_on_rows_that_miss_the_total(tmp_path):
    broken = json.loads((CASES / "breakdown_after.json").read_text())
    broken["tables"]["idle"]["total"] = 0.9
    path = tmp_path / "broken.json"
    path.write_text(json.dumps(broken))
    status, _, errors = compare(CASES / "breakdown_before.json", path)
    assert status == 1 and "do not add up" in errors


def test_compare_fails_on_a_file_without_tables(tmp_path):
    path = tmp_path / "empty.json"
    path.write_text("{}")
    status, _, errors = compare(CASES / "breakdown_before.json", path)
    assert status == 1 and "not a breakdown" in errors
