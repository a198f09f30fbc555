import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan_bad"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"

# The generator lies beside its cases, outside the import path.
spec = importlib.util.spec_from_file_location("make_floorplan_cases", CASES / "make_floorplan_cases.py")
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)

STATUSES = ("PASS", "FAIL", "NOT CHECKED", "FAIL pending")


def run(level, def_file, *options):
    arguments = [sys.executable, str(SCRIPT), "--level", level, "--def", str(def_file),
                 "--config", str(CASES / "config.mk")]
    if level == "ickworth_mc":
        arguments += ["--lef", str(CASES / "abstracts.lef")]
    result = subprocess.run(arguments + list(options), capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def table(output):
    rows = {}
    for line in output.splitlines():
        status = line[25:37].strip()
        if status in STATUSES:
            rows[line[:24].strip()] = (status, line[38:])
    return rows


def failing(output):
    return {title for title, (status, _) in table(output).items() if status == "FAIL"}


@pytest.fixture
def good(tmp_path):
    generator.write(tmp_path, generator.GOOD)
    return tmp_path


def test_committed_cases_match_their_generator(tmp_path):
    generator.write(tmp_path, generator.CASES)
    for name in generator.CASES:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), f"regenerate {name}"


@pytest.mark.parametrize("level, name", [("mc_lane", "lane.def"), ("ickworth_mc", "top.def")])
def test_good_layout_passes(good, level, name):
    code, output = run(level, good / name)
    assert code == 0, output
    assert all(status == "PASS" for status, _ in table(output).values()), output


def test_unstitched_chains_are_not_checked(good):
    code, output = run("mc_lane", good / "lane_unstitched.def")
    assert code == 0, output
    assert table(output)["scan chains"] == ("NOT CHECKED", "chains: not stitched; scan insertion is a later stage")


@pytest.mark.parametrize("level, name, item, message", [
    ("mc_lane", "lane_cache_upper.def", "caches",
     "u_cache_bg.u_ram.u_macro reaches 818.8 um, above the lane's middle at 585.9 um"),
    ("mc_lane", "lane_chain_open.def", "scan chains", "chain 2 ends at net scan_q_2_0 after 1 flop"),
    ("ickworth_mc", "top_keepout.def", "PLL keep-out cells", "keep-out holds 1 instance: u_clk_rst.core_mux_buffer"),
])
def test_bad_layout_fails(level, name, item, message):
    code, output = run(level, CASES / name)
    assert code == 1, output
    assert failing(output) == {item}, output
    assert message in table(output)[item][1], output


def test_unreadable_def_fails_every_item():
    code, output = run("mc_lane", CASES / "lane_truncated.def")
    assert code == 1, output
    assert "inputs: FAIL" in output and "no END NETS" in output, output
    rows = table(output)
    assert all(status == "FAIL" for title, (status, _) in rows.items() if title != "routing layers"), output


def test_routing_layer_above_metal5_fails(good):
    code, output = run("mc_lane", good / "lane.def", "--config", str(CASES / "config_topmetal.mk"))
    assert code == 1, output
    assert failing(output) == {"routing layers"}, output
    assert "MAX_ROUTING_LAYER TopMetal1 lies outside Metal1-Metal5" in output


def test_pending_row_excuses_only_its_item(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("floorplan.ickworth_mc.keepout_cells  buffer left in the ring\n")
    code, output = run("ickworth_mc", CASES / "top_keepout.def", "--pending", str(pending))
    assert code == 0, output
    assert table(output)["PLL keep-out cells"][0] == "FAIL pending"

    pending.write_text(pending.read_text() + "floorplan.ickworth_mc.lanes  no longer fails\n")
    code, output = run("ickworth_mc", CASES / "top_keepout.def", "--pending", str(pending))
    assert code == 1, output
    assert "nothing fails under it" in output
