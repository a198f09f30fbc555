import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pin_table_bad"
SCRIPT = ROOT / "scripts" / "pin_table.py"

spec = importlib.util.spec_from_file_location("pin_table_cases", CASES / "make_cases.py")
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True,
                            timeout=60, cwd=ROOT)
    return result.returncode, result.stdout, result.stderr


def test_committed_cases_match_their_generator(tmp_path):
    generator.write(tmp_path)
    for name in [*generator.CASES, "README.txt"]:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), f"regenerate {name}"


def test_good_layout_and_its_abstract_give_one_table():
    code, from_def, errors = run("--def", str(CASES / "good.def"))
    assert code == 0, errors
    code, from_lef, errors = run("--lef", str(CASES / "good.lef"))
    assert code == 0, errors
    assert "   * - syntax in\n     - ``syn_*``\n     - north\n     - Metal2\n     - 1\n     - 150.00" in from_def
    assert from_def.split("Places along")[1] == from_lef.split("Places along")[1]


@pytest.mark.parametrize("name, words", [
    ("truncated.def", "file ends before END PINS"),
    ("pin_inside.def", "pin syn_valid lies 100.00 um inside the die, on no edge"),
    ("stray_pin.def", "1 pin of no interface: debug_out"),
    ("unplaced.def", "pin ref_clk is not placed"),
    ("count.def", "PINS announces 14 pins and holds 13"),
])
def test_bad_layout_fails_and_writes_nothing(tmp_path, name, words):
    output = tmp_path / "pins.rst"
    code, _, errors = run("--def", str(CASES / name), "-o", str(output))
    assert code == 1
    assert words in errors, errors
    assert not output.exists()
