import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "unit_areas_bad"
SCRIPT = ROOT / "scripts" / "unit_areas.py"


def run(netlist, report):
    arguments = [sys.executable, str(SCRIPT), str(CASES / netlist), str(CASES / report),
                 "--lef", str(CASES / "cells.lef")]
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


def areas(output):
    rows = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[2].endswith("%"):
            rows[words[0]] = float(words[1].replace(",", ""))
    return rows


# Registers by name, glue by its loads wave by wave, a port buffer by its
# input's neighbours, and a tie cell that feeds only a macro by nothing.
def test_glue_joins_the_unit_of_its_loads():
    code, output, errors = run("good.v", "good_cells.txt")
    assert code == 0, errors
    assert areas(output) == {"u_front": 43.0, "u_back": 34.0, "unattributed": 3.0, "all": 80.0}
    assert "u_front.u_ram (RAMX)" in output


@pytest.mark.parametrize("netlist, report, message", [
    ("good.v", "no_area_cells.txt", "no_area_cells.txt gives no area for sg13g2_buf_1"),
    ("good.v", "miscount_cells.txt", "counts 3 sg13g2_inv_1 and the netlist 2"),
    ("truncated.v", "good_cells.txt", "truncated.v ends inside the module"),
    ("absent.v", "good_cells.txt", "cannot read"),
])
def test_bad_input_fails(netlist, report, message):
    code, output, errors = run(netlist, report)
    assert code == 1
    assert message in errors
    assert output == ""
