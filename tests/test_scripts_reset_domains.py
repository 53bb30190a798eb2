import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DESIGN = ROOT / "tests" / "cases" / "reset_domains.json"


def check(top, tmp_path, reset="rst_cfg_n"):
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "reset_domains.py"), "--design", str(DESIGN),
                           "--top", top, "--reset", reset, "--others", "rst_core_n", "--out", str(tmp_path)],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout.strip().splitlines()


def test_one_register_passes(tmp_path):
    code, lines = check("rdc_one_register", tmp_path)
    assert code == 0, lines
    assert lines[-1].startswith("reset_domains: PASS: 4 register bits")


def test_strobe_into_two_registers_fails(tmp_path):
    code, lines = check("rdc_torn", tmp_path)
    assert code == 1
    assert "u_base.strobe[0] (u_base.divider) reaches 2 registers that rst_cfg_n keeps: live[0], u_base.valid[0]" \
        in lines[0]
    assert lines[-1].startswith("reset_domains: FAIL")


def test_strobe_into_sram_write_port_fails(tmp_path):
    code, lines = check("rdc_sram", tmp_path)
    assert code == 1
    assert any("reaches SRAM pin u_base.g_sram.u_macro.A_MEN" in line for line in lines)
    assert not any(".B_" in line for line in lines)


def test_reset_that_clears_nothing_fails(tmp_path):
    code, lines = check("rdc_torn", tmp_path, reset="scan_mode")
    assert code == 1
    assert lines == ["reset_domains: FAIL: no register is cleared asynchronously by scan_mode; the reset or the "
                     "netlist is not the one expected"]
