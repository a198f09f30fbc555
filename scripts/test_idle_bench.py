import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "idle_bench.py"


# A stand-in simulator that prints the given lines and exits with the given code
def fake_simulator(tmp_path, lines, code=0):
    log = tmp_path / "output.txt"
    log.write_text("".join(line + "\n" for line in lines))
    fake = tmp_path / "fake_sim.py"
    fake.write_text(f"import sys\nsys.stdout.write(open({str(log)!r}).read())\nsys.exit({code})\n")
    return f"{sys.executable} {fake}"


def run(tmp_path, simulator, *options):
    command = [sys.executable, str(SCRIPT), "--simulator", simulator, "--out", str(tmp_path / "run"), *options,
               "+test=stretches"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


STRETCHES = ["idle gate: first stretch of 3 closed edges, before edge 9, in tb.dut.u_idle_gate_checks",
             "idle gate: first stretch of 4 closed edges, before edge 30, in tb.dut.u_idle_gate_checks"]


def test_clean_run_passes(tmp_path):
    result = run(tmp_path, fake_simulator(tmp_path, STRETCHES + ["BENCH PASS"]), "--stretches")
    assert result.returncode == 0, result.stdout
    assert "IDLE RUN PASS" in result.stdout


def test_bound_check_fails_run_even_with_pass_line(tmp_path):
    lines = ["ERROR: IDLE CHECK FAIL wake in tb.dut.u_idle_gate_checks at edge 5 (1): closed", "BENCH PASS"]
    result = run(tmp_path, fake_simulator(tmp_path, lines))
    assert result.returncode == 1
    assert "wake" in result.stdout


def test_one_parity_of_stretches_fails(tmp_path):
    result = run(tmp_path, fake_simulator(tmp_path, STRETCHES[:1] + ["BENCH PASS"]), "--stretches")
    assert result.returncode == 1
    assert "both parities" in result.stdout


# A broken copy passes the target only when the simulator fails and the named checks report
@pytest.mark.parametrize("expected, code, verdict", [("wake,bench", 1, 0), ("write_slot,bench", 1, 1),
                                                     ("wake,bench", 0, 1)])
def test_broken_copy_must_fail_on_its_check(tmp_path, expected, code, verdict):
    lines = ["ERROR: IDLE CHECK FAIL wake in tb.dut.u_idle_gate_checks at edge 5 (1): closed",
             "BENCH FAIL stretches at 9: lanes differ"]
    result = run(tmp_path, fake_simulator(tmp_path, lines, code=code), "--expect-fail", expected)
    assert result.returncode == verdict, result.stdout


def test_broken_copy_that_passes_fails(tmp_path):
    result = run(tmp_path, fake_simulator(tmp_path, STRETCHES + ["BENCH PASS"]), "--expect-fail", "wake")
    assert result.returncode == 1
    assert "must fail" in result.stdout
