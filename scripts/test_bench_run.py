import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import bench_run  # noqa: E402


def test_pass_needs_exit_zero_and_last_line():
    assert bench_run.verdict(0, "test workload\nFIGURE paced_mb_cycles 539\nBENCH PASS\n") is None
    assert bench_run.verdict(1, "BENCH PASS\n") == "simulator exit 1"
    assert bench_run.verdict(-6, "BENCH PASS\n") == "simulator exit -6"


def test_missing_or_late_pass_line_fails():
    assert bench_run.verdict(0, "") == "the bench printed nothing"
    assert "not BENCH PASS" in bench_run.verdict(0, "test workload\n")
    assert "not BENCH PASS" in bench_run.verdict(0, "BENCH PASS\nwatchdog\n")


def test_bench_fail_line_fails():
    problem = bench_run.verdict(0, "BENCH FAIL workload at 5 ns: macroblock 1 offered early\nBENCH PASS\n")
    assert problem.startswith("BENCH FAIL workload")


# Simulators that crash after the pass line, or never print it
@pytest.mark.parametrize("script, reason", [
    ("import os; print('BENCH PASS', flush=True); os.abort()", "simulator exit -6"),
    ("print('test workload')", "not BENCH PASS"),
])
def test_run_fails_on_crash_or_missing_line(tmp_path, script, reason):
    simulator = shlex.join([sys.executable, "-c", script])
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "bench_run.py"), "--simulator", simulator,
                             "--design", "design.json", "--out", str(tmp_path), "+test=workload"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "BENCH RUN FAIL +test=workload" in result.stdout and reason in result.stdout, result.stdout
