import importlib.util
import sys
from pathlib import Path

import pytest

from test_flat_timing import CORNERS, ROOT, case_options, failing, run

CASES = ROOT / "tests" / "cases" / "clock_check_bad"
SCRIPT = ROOT / "scripts" / "clock_check.py"

spec = importlib.util.spec_from_file_location("clock_cases", CASES / "make_cases.py")
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    out = tmp_path_factory.mktemp("clock_cases")
    generator.main(out)
    return out


def clock_options(cases, top, block, out):
    return case_options(cases, top, block, out) + ["--port", "in_data", "--port", "out_data", "--forwarded", "clk_out"]


def test_good_tree_passes(cases, tmp_path):
    code, output = run(SCRIPT, clock_options(cases, "top", "block", tmp_path))
    assert code == 0, output
    assert output.count(" PASS ") == 5 * len(CORNERS), output


def test_clock_out_from_the_root_fails(cases, tmp_path):
    code, output = run(SCRIPT, clock_options(cases, "top_forwarded_from_root", "block", tmp_path))
    assert code == 1, output
    assert failing(output) == {f"clk_out/{CORNERS[0]}"}, output
    assert "-0.43" in output


def test_late_block_clock_fails_skew(cases, tmp_path):
    code, output = run(SCRIPT, clock_options(cases, "top", "block_late_clock", tmp_path))
    assert code == 1, output
    assert failing(output) == {f"skew/{CORNERS[0]}", f"skew/{CORNERS[1]}", f"insertion/{CORNERS[0]}"}, output


@pytest.mark.parametrize("line", ["sink\tu_reg/CLK\tsg13g2_dfrbpq_1\tcore_clk\tINF\t1.0\t0\n",
                                  "macro\tu_ram\tRM\n", "sink\tu_reg/CLK\n"])
def test_unreadable_sinks_fail(tmp_path, line):
    sys.path.insert(0, str(ROOT / "scripts"))
    import clock_check
    sinks = tmp_path / "sinks.tsv"
    sinks.write_text(line)
    with pytest.raises(clock_check.InputError):
        clock_check.read_sinks(sinks)
