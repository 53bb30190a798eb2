"""scripts/antenna_strict.py on three small layouts, each a gate with 0.26 um2 of gate area and a Metal1 wire of
60 um2 (a ratio of 231 against the kit's 200): alone, with a diode that joins the wire on Metal1, and with a diode
that joins it only through Metal2. The layouts are drawn here with the klayout module."""
import json
import subprocess
import sys
from pathlib import Path


ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "antenna_strict.py"

import klayout.db as db  # noqa: E402

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def draw(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # Gate: 0.13 um of poly across 2 um of active, then a poly pad on the field with its contact
    box(ACTIV, 0.0, 0.0, 2.0, 2.0)
    box(GATPOLY, 0.935, -0.5, 1.065, 3.0)
    box(GATPOLY, 0.75, 3.0, 1.25, 3.5)
    box(CONT, 0.92, 3.17, 1.08, 3.33)
    # 300 um of Metal1, 0.2 um wide, from the contact
    box(METAL1, 0.9, 3.15, 301.0, 3.35)
    if diode:
        # A diffusion of 1 um2 with its contact and a Metal1 pad, 10 um beside the wire
        box(ACTIV, 150.0, 10.0, 151.0, 11.0)
        box(CONT, 150.42, 10.42, 150.58, 10.58)
        box(METAL1, 150.3, 10.3, 150.7, 10.7)
        if diode == "metal1":
            box(METAL1, 150.3, 3.15, 150.7, 10.7)
        else:
            # The join runs up through Via1 and Metal2 and down again onto the wire
            box(VIA1, 150.405, 10.405, 150.595, 10.595)
            box(METAL2, 150.3, 3.0, 150.7, 10.7)
            box(METAL1, 150.3, 3.0, 150.7, 3.5)
            box(VIA1, 150.405, 3.155, 150.595, 3.345)
    layout.write(str(path))


def run(tmp_path, diode):
    gds = tmp_path / "case.gds"
    draw(gds, diode)
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--topcell", "antenna_case",
                             "--out", str(out), "--threads", "1"], capture_output=True, text=True)
    summary = json.loads((out / "summary.json").read_text()) if (out / "summary.json").exists() else None
    return result, summary


# The ratio is cumulative, so a Metal1 excess is reported again on every layer above it
EVERY_METAL = {"Ant.b_Metal1": 1, "Ant.b_Metal2": 1, "Ant.b_Metal3": 1, "Ant.b_Metal4": 1, "Ant.b_Metal5": 1,
               "Ant.b_TopMetal1": 1, "Ant.b_TopMetal2": 1}


def test_lone_gate_fails(tmp_path):
    result, summary = run(tmp_path, None)
    assert result.returncode == 1, result.stdout + result.stderr
    assert summary["by_rule"] == EVERY_METAL


def test_diode_on_metal1_passes(tmp_path):
    result, summary = run(tmp_path, "metal1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert summary["markers"] == 0


def test_diode_through_metal2_fails(tmp_path):
    # The kit's own deck passes this net; the Metal1 wire was etched before Metal2 joined the diode, and its ratio
    # stays in the sum of every layer above
    result, summary = run(tmp_path, "metal2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert summary["by_rule"] == EVERY_METAL


def test_missing_gds_cannot_run(tmp_path):
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(tmp_path / "none.gds"), "--topcell", "x",
                             "--out", str(out)], capture_output=True, text=True)
    assert result.returncode == 2
    assert "CANNOT RUN" in result.stdout
