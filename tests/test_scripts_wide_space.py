"""scripts/wide_space.py on pairs of TopMetal2 lines drawn here with the klayout module, and the kit's own rule
TM2.bR on the failing pair."""
import json
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "wide_space.py"
KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"


def draw(path, width, space, run):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("pair")
    layer = layout.layer(134, 0)
    cell.shapes(layer).insert(db.DBox(0, 0, run, width))
    cell.shapes(layer).insert(db.DBox(0, width + space, run, 2 * width + space))
    layout.write(str(path))


def run(tmp_path, width, space, length):
    gds = tmp_path / "pair.gds"
    draw(gds, width, space, length)
    out = tmp_path / "wide_space.json"
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--topcell", "pair", "--out", str(out)],
                            capture_output=True, text=True)
    return result, json.loads(out.read_text())


def test_wide_lines_4um_apart_fail(tmp_path):
    result, summary = run(tmp_path, 10.0, 4.0, 200.0)
    assert result.returncode == 1, result.stdout
    assert [(v["space_um"], v["run_um"], v["centre_um"]) for v in summary["violations"]] == [(4.0, 200.0, [100.0, 12.0])]


def test_wide_lines_5um_apart_pass(tmp_path):
    result, summary = run(tmp_path, 10.0, 5.0, 200.0)
    assert result.returncode == 0, result.stdout
    assert summary["violations"] == []


def test_short_run_passes(tmp_path):
    result, _ = run(tmp_path, 10.0, 4.0, 50.0)
    assert result.returncode == 0, result.stdout


def test_narrow_lines_pass(tmp_path):
    result, _ = run(tmp_path, 5.0, 4.0, 200.0)
    assert result.returncode == 0, result.stdout


def test_no_topmetal2_cannot_run(tmp_path):
    gds = tmp_path / "empty.gds"
    layout = db.Layout()
    layout.create_cell("pair")
    layout.write(str(gds))
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--topcell", "pair",
                             "--out", str(tmp_path / "out.json")], capture_output=True, text=True)
    assert result.returncode == 2 and "CANNOT RUN" in result.stdout


def test_kit_rule_misses_the_pair(tmp_path):
    # The kit's deck runs TM2.bR on the failing pair and reports no marker: why this check stands in for it
    gds = tmp_path / "pair.gds"
    draw(gds, 10.0, 4.0, 200.0)
    result = subprocess.run([sys.executable, str(KIT_DRC), f"--path={gds}", "--topcell=pair", "--table=topmetal2",
                             f"--run_dir={tmp_path / 'kit'}", "--no_density"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    log = next((tmp_path / "kit").glob("*_topmetal2.log")).read_text()
    assert "Executing rule TM2.bR" in log and "RECOMMENDED enabled: true" in log
    report = next((tmp_path / "kit").glob("*.lyrdb")).read_text()
    assert "<name>TM2.bR</name>" in report and "<item>" not in report
