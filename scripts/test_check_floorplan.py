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
    ("mc_lane", "lane_cache_r0.def", "caches",
     "u_cache_ref.u_ram.u_macro is in R0, not turned (R90, R270, MXR90 or MYR90); "
     "u_cache_ref.u_ram.u_macro has its pins facing south, not east towards the centre line"),
    ("mc_lane", "lane_east_cache_r90.def", "caches",
     "u_cache_bg.u_ram.u_macro has its pins facing east, not west towards the centre line; "
     "u_cache_bg.u_ram.u_macro in R90 is not the mirror of u_cache_ref.u_ram.u_macro in R90, which is MXR90"),
    ("mc_lane", "lane_east_cache_low.def", "caches",
     "u_cache_bg.u_ram.u_macro top 6.72 um under the core's top at 1413.72 um (0 to one row, 3.78 um); "
     "caches at y 994.14 and 990.36 um, not at the same y"),
    ("mc_lane", "lane_cache_off_edge.def", "caches",
     "u_cache_ref.u_ram.u_macro stands 20.00 um off the west core edge (at most one site, 0.48 um); "
     "pin edges 174.66 and 194.40 um from the centre line at x 314.40 um, 19.74 um apart"),
    ("mc_lane", "lane_chain_open.def", "scan chains", "chain 2 ends at net scan_q_2_0 after 1 flop"),
    ("mc_lane", "lane_block_north.def", "pin sides", "blk_valid on the north edge, not south"),
    ("mc_lane", "lane_dense.def", "utilization", "56.3 %"),
    ("ickworth_mc", "top_keepout.def", "PLL keep-out cells", "keep-out holds 1 instance: u_clk_rst.core_mux_buffer"),
    ("ickworth_mc", "top_keepout_metal4.def", "PLL keep-out routing", "Metal4 open over 23400.0 um2"),
    ("ickworth_mc", "top_keepout_metal2_gap.def", "PLL keep-out routing",
     "Metal2 open over 189.0 um2 outside the pin access"),
    ("ickworth_mc", "top_south_sparse.def", "utilization", "50.0 %"),
    ("ickworth_mc", "top_row_store_r0.def", "row store", "u_mv_pred/u_row_store/u_macro is not in MX"),
    ("ickworth_mc", "top_ring_high.def", "pin sides", "ring_clk reaches y 354.1 um, above the south strip"),
    ("ickworth_mc", "top_syntax_over_lane.def", "pin sides",
     "syn_valid at x 1900.0 um, over u_lane2, not within the channel u_lane2-u_lane3 (1966.1 to 2005.9 um)"),
    ("ickworth_mc", "top_lanes_low.def", "lanes", "u_lane0 top 7.56 um from the north edge"),
    ("ickworth_mc", "top_lanes_narrow.def", "lanes",
     "u_lane0 9.60 um from the west edge; u_lane3 9.60 um from the east edge"),
])
def test_bad_layout_fails(level, name, item, message):
    code, output = run(level, CASES / name)
    assert code == 1, output
    assert failing(output) == {item}, output
    assert message in table(output)[item][1], output


def test_good_lane_reports_its_caches(good):
    code, output = run("mc_lane", good / "lane.def")
    caches = table(output)["caches"][1]
    assert ("u_cache_ref.u_ram.u_macro at (0.96, 994.14) um in R90, pins facing east, pin edge 194.66 um west of "
            "the centre line, top 2.94 um under the core's") in caches, output
    assert ("u_cache_bg.u_ram.u_macro at (508.80, 994.14) um in MXR90, pins facing west, pin edge 194.40 um east of "
            "the centre line, top 2.94 um under the core's") in caches, output


def test_lane_over_ceiling_names_the_miss():
    code, output = run("mc_lane", CASES / "lane_dense.def")
    assert code == 1, output
    assert "miss: 1.3 points over the 55 % ceiling" in table(output)["utilization"][1], output


def test_fenced_rows_are_left_out_of_the_lane_utilization(good):
    code, output = run("mc_lane", good / "lane_fenced.def")
    assert code == 0, output
    figure = table(output)["utilization"][1]
    assert "5,175 um2 of free rows, 755 um2 fenced for tie_fence and its 4 cells (29 um2) left out" in figure, output


def test_strip_under_target_names_the_miss():
    code, output = run("ickworth_mc", CASES / "top_south_sparse.def")
    assert code == 1, output
    assert "miss: 4.0 points under the 54 % target" in table(output)["utilization"][1], output


def test_row_store_facing_the_edge_fails():
    code, output = run("ickworth_mc", CASES / "top_row_store_r0.def")
    figure = table(output)["row store"][1]
    assert "is not in MX" in figure and "pins facing south, not north" in figure, output


@pytest.mark.parametrize("level, name", [("mc_lane", "lane_truncated.def"), ("ickworth_mc", "top_truncated.def")])
def test_unreadable_def_fails_every_item(level, name):
    code, output = run(level, CASES / name)
    assert code == 1, output
    assert "inputs: FAIL" in output and "no END NETS" in output, output
    rows = table(output)
    assert all(status == "FAIL" for title, (status, _) in rows.items() if title != "routing layers"), output
    if level == "ickworth_mc":
        assert "utilization" in set(rows), output
        assert "utilization north strip" not in rows, output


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
