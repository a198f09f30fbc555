import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "vdda_ir_bad"
SCRIPT = ROOT / "scripts" / "vdda_ir.py"
TITLES = {"analog_nets": "analog nets", "analog_apart": "analog pair apart", "keepout_grid": "keep-out supply wires",
          "keepout_wires": "keep-out signal wires", "drop_VDDA": "drop on VDDA", "drop_VSSA": "drop on VSSA"}

spec = importlib.util.spec_from_file_location("vdda_cases", CASES / "make_cases.py")
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)
sys.path.insert(0, str(ROOT / "scripts"))
import vdda_ir  # noqa: E402


def run(def_file, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_file), *options],
                            capture_output=True, text=True, timeout=300, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def failing(output):
    found = set()
    for line in output.splitlines():
        for key, title in TITLES.items():
            if line.startswith(title + " ") and line[25:37].strip() == "FAIL":
                found.add(key)
    return found


def test_committed_cases_match_their_generator(tmp_path):
    generator.write(tmp_path)
    for name in generator.CASES:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), f"regenerate {name}"


def test_good_layout_passes():
    code, output = run(CASES / "good.def")
    assert code == 0, output
    assert output.count(" PASS ") == len(TITLES), output


@pytest.mark.parametrize("name, items, words", [
    ("analog_joined.def", {"analog_apart", "keepout_grid"}, "VDDA touches VDD on TopMetal2"),
    ("keepout_wire.def", {"keepout_wires"}, "1 other net inside: data_bus on Metal4"),
    ("vdda_meander.def", {"drop_VDDA"}, "4.83"),
    ("truncated.def", set(TITLES), "file ends before END DESIGN"),
])
def test_bad_layout_fails(name, items, words):
    code, output = run(CASES / name)
    assert code == 1, output
    assert failing(output) == items, output
    assert words in output, output


def test_placed_layout_cannot_pass_the_wire_check(tmp_path):
    text = (CASES / "good.def").read_text()
    placed = tmp_path / "placed.def"
    placed.write_text(text.split("NETS 2 ;")[0] + "NETS 0 ;\nEND NETS\nEND DESIGN\n")
    code, output = run(placed)
    assert code == 1
    assert failing(output) == {"keepout_wires"}, output
    assert "holds no signal routing" in output


def test_missing_layout_is_not_available(tmp_path):
    code, output = run(tmp_path / "final.def")
    assert code == 1
    assert "not available yet" in output


def test_pending_row_excuses_its_item_only(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("vdda_ir.keepout_wires  crossing bus, to be rerouted\n")
    code, output = run(CASES / "keepout_wire.def", "--pending", str(pending))
    assert code == 0, output
    assert "FAIL pending" in output
    code, output = run(CASES / "good.def", "--pending", str(pending))
    assert code == 1
    assert "nothing fails under it" in output


def test_straight_strap_matches_sheet_resistance():
    # 10 um wide: 2 squares from the feed to the pin, and half of the 2 squares
    # over the pin, where the current is drawn evenly.
    volts, _, _, _ = vdda_ir.solve_drop([(0, 0, 10, 50)], [(0, 0, 10, 10)], [(0, 30, 10, 50)], 0.0145, 0.008)
    assert volts == pytest.approx(3 * 0.0145 * 0.008, rel=0.02)
