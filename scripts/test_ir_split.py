import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ir_split_bad"
SCRIPT = ROOT / "scripts" / "ir_split.py"

spec = importlib.util.spec_from_file_location("ir_cases", CASES / "make_cases.py")
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)


def run(lane, top, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--lane-report", str(lane), "--top-report", str(top),
                             *options], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def failing(output):
    return {line.split()[0] for line in output.splitlines() if line[25:37].strip() == "FAIL"}


def test_committed_cases_match_their_generator(tmp_path):
    generator.write(tmp_path)
    for name in generator.CASES:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), f"regenerate {name}"


def test_good_reports_pass():
    code, output = run(CASES / "lane_good.json", CASES / "top_good.json")
    assert code == 0, output
    assert "0.620 + 1.410 = 2.030% (at most 3%)" in output


@pytest.mark.parametrize("lane, top, items, words", [
    ("lane_over.json", "top_good.json", {"mc_lane/VDD"}, "1.210% (at most 1%)"),
    ("lane_good.json", "top_not_run.json", {"ickworth_mc/VDD", "ickworth_mc/VSS", "total/VDD", "total/VSS"},
     "the check ir was not run"),
    ("lane_good.json", "top_broken_grid.json", {"ickworth_mc/VSS", "total/VSS"}, "VSS is not in one piece"),
    ("top_good.json", "top_good.json", {"mc_lane/VDD", "mc_lane/VSS", "total/VDD", "total/VSS"},
     "reports 'ickworth_mc', not mc_lane"),
])
def test_bad_reports_fail(lane, top, items, words):
    code, output = run(CASES / lane, CASES / top)
    assert code == 1, output
    assert failing(output) == items, output
    assert words in output, output


def test_unreadable_report_fails(tmp_path):
    broken = tmp_path / "report.json"
    broken.write_text((CASES / "top_good.json").read_text()[:200])
    code, output = run(CASES / "lane_good.json", broken)
    assert code == 1
    assert "is not JSON" in output


def test_missing_report_is_not_available(tmp_path):
    code, output = run(CASES / "lane_good.json", tmp_path / "report.json")
    assert code == 1
    assert "not available yet" in output


def test_pending_row_excuses_its_item_only(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("ir_split.mc_lane/VDD  lane grid under repair\n")
    code, output = run(CASES / "lane_over.json", CASES / "top_good.json", "--pending", str(pending))
    assert code == 0, output
    code, output = run(CASES / "lane_good.json", CASES / "top_good.json", "--pending", str(pending))
    assert code == 1
    assert "nothing fails under it" in output
