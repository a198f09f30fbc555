import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCH = ROOT / "tests" / "cases" / "fourstate_bad" / "axw_wvalid_no_reset.patch"
FAULT_ROW = re.compile(r"^fourstate: (\w+) (.+) failed at (\d+) samples$", re.MULTILINE)


def run(target):
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), target],
                            capture_output=True, text=True, timeout=1200)
    return result.returncode, result.stdout + result.stderr


def test_rtl_passes():
    code, output = run("fourstate")
    assert code == 0, output
    assert "FOURSTATE PASS" in output, output


def test_register_without_reset_fails():
    code, output = run("fourstate-bad")
    assert code != 0, output
    assert "FOURSTATE FAIL" in output, output

    # The only fault is the register that lost its reset, in every phase
    faults = {(phase, name) for phase, name, _ in FAULT_ROW.findall(output)}
    phases = {"IN_RESET", "LOCKING", "RUNNING"}
    assert faults == {(phase, "axw_wvalid") for phase in phases}, output
    assert "axw_wvalid is x" in output, output


def test_patch_removes_one_reset_line():
    removed = [line for line in PATCH.read_text().splitlines()
               if line.startswith("-") and not line.startswith("---")]
    added = [line for line in PATCH.read_text().splitlines()
             if line.startswith("+") and not line.startswith("+++")]
    assert removed == ["-      axw_wvalid <= 1'b0;"]
    assert added == []
