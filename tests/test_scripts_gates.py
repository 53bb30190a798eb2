import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECK = ROOT / "scripts" / "gate_check.py"
TIMEOUT = 900

# Each model takes the build of the whole bench, so the four are built side by side, on five jobs in all
MODELS = {
    "rtl": ["--jobs", "2"],
    "always_open": ["--gate", CASES / "gate_always_open.sv", "--test", "idle", "--jobs", "1"],
    "late_open": ["--gate", CASES / "gate_late_open.sv", "--test", "idle", "--jobs", "1"],
    "ingress_open": ["--gate", CASES / "gate_ingress_open.sv", "--test", "idle", "--jobs", "1"],
}


@pytest.fixture(scope="module")
def checks(tmp_path_factory):
    work = tmp_path_factory.mktemp("gates")
    started = {}
    for name, arguments in MODELS.items():
        started[name] = subprocess.Popen([sys.executable, str(CHECK), *map(str, arguments), "--work", work / name],
                                         cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                         start_new_session=True)
    finished = {}

    def result(name):
        if name not in finished:
            output, _ = started[name].communicate(timeout=TIMEOUT)
            finished[name] = (started[name].returncode, output.strip().splitlines())
        return finished[name]

    yield result
    for process in started.values():
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()


@pytest.mark.skipif(shutil.which("verilator") is None, reason="needs Verilator")
def test_gate_check_passes_every_bench_run_on_the_rtl(checks):
    code, lines = checks("rtl")
    assert lines[-1] == "PASS", lines
    assert code == 0
    for test in ["idle", "workload", "traffic", "ring", "reset_mix"]:
        assert any(line.startswith(f"{test}: PASS") for line in lines), lines
    assert any(line.startswith("idle: IDLE u_port0.u_lane_gate open") for line in lines)
    assert any(re.match(r"idle: COUNTS [1-9]\d* count sets read, [1-9]\d* dropped$", line) for line in lines), lines
    assert any(re.match(r"idle: LANE CLOSED 0 of [1-9]\d* closed edges passed$", line) for line in lines), lines


def test_gate_check_fails_on_a_gate_that_never_closes(checks):
    code, lines = checks("always_open")
    assert lines[-1] == "FAIL", lines
    assert code != 0
    assert any(line.startswith("idle: FAIL") for line in lines)
    assert any(re.search(r"ERROR idle: u_port0\.u_core_gate open \d+ cycles for \d+ count sets", line)
               for line in lines), lines
    assert any(re.search(r"error: idle: u_port0\.u_lane_gate passed [1-9]\d* of \d+ edges on which it is to be closed",
                         line) for line in lines), lines


def test_gate_check_fails_on_a_gate_that_opens_an_edge_late(checks):
    code, lines = checks("late_open")
    assert lines[-1] == "FAIL", lines
    assert code != 0
    assert any(line.startswith("idle: FAIL") for line in lines)
    assert any("closed on an edge where its group must act" in line for line in lines), lines


def test_gate_check_fails_on_an_ingress_gate_that_opens_for_count_sets(checks):
    code, lines = checks("ingress_open")
    assert lines[-1] == "FAIL", lines
    assert code != 0
    assert any(line.startswith("idle: FAIL") for line in lines)
    assert any(re.search(r"ERROR idle: ingress gates passed \d+, \d+, \d+ and \d+ edges", line) for line in lines), lines
    assert not any("u_core_gate open" in line and "ERROR" in line for line in lines), lines


# The lane-gate closing counts are judged by the script itself, from the monitor's summary lines
sys.path.insert(0, str(ROOT / "scripts"))
from gate_check import judge  # noqa: E402


def judged(name, test="idle"):
    path = CASES / name
    result = {"test": test, "seconds": 1.0, "gates": {}, "idle": [], "counts": {}, "closed": {}, "problems": []}
    judge(result, path.read_text(), path)
    return result


def test_gate_check_passes_a_run_whose_lane_gates_stay_closed():
    text = (CASES / "gate_log_lane_passed.log").read_text().replace("passed 2 of 3113", "passed 0 of 3113")
    result = {"test": "idle", "seconds": 1.0, "gates": {}, "idle": [], "counts": {}, "closed": {}, "problems": []}
    judge(result, text, "inline")
    assert result["problems"] == []
    assert len(result["closed"]) == 4


def test_gate_check_fails_a_lane_gate_that_passed_a_closed_edge():
    result = judged("gate_log_lane_passed.log")
    assert result["problems"] == ["idle: u_port2.u_lane_gate passed 2 of 3113 edges on which it is to be closed"]


def test_gate_check_fails_a_run_without_a_lane_gate_closing_count():
    result = judged("gate_log_lane_missing.log")
    assert len(result["problems"]) == 1
    assert "reported 3 lane-gate closing counts, not 4" in result["problems"][0]


def test_gate_check_fails_a_closing_count_it_cannot_read():
    text = (CASES / "gate_log_lane_passed.log").read_text().replace("expected 0 (573", "expected none (573")
    result = {"test": "idle", "seconds": 1.0, "gates": {}, "idle": [], "counts": {}, "closed": {}, "problems": []}
    judge(result, text, "inline")
    assert any("line not understood" in problem for problem in result["problems"])
