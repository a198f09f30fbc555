import filecmp
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_bad"


def run(case):
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "scan-shift-case", f"SCAN_CASE={case}"],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


FLUSH_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)\s+(PASS|FAIL)$", re.MULTILINE)


def flushes(output):
    return {int(k): (int(length), flush, verdict) for k, length, flush, verdict in FLUSH_ROW.findall(output)}


def failures(output, check):
    return [line.split(" FAIL ", 1)[1] for line in output.splitlines() if line.startswith(f"{check}: FAIL ")]


def test_cases_are_the_generator_output(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_scan_cases.py"), str(tmp_path)], check=True)
    written = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.glob("*.v"))
    assert written == committed
    _, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, written, shallow=False)
    assert not mismatch and not errors


@pytest.mark.parametrize("case", ["lane_good", "top_good"])
def test_good_netlists_pass(case):
    code, output = run(case)
    assert code == 0, output
    assert "scan chains: PASS" in output, output
    assert "SCAN SHIFT PASS" in output, output
    assert not failures(output, "scan shift"), output


def test_top_lengths_add_the_lane_chain():
    code, output = run("top_good")
    assert code == 0, output
    # Top flops, then chain k mod 4 of the lane, whose lengths are 3, 4, 3 and 5
    top_flops = {k: 3 for k in range(16)}
    top_flops[2] = top_flops[5] = 4
    lane = [3, 4, 3, 5]
    assert flushes(output) == {k: (top_flops[k] + lane[k % 4], str(top_flops[k] + lane[k % 4]), "PASS")
                               for k in range(16)}, output
    assert "1 on u_ring_clock_mux, 3 on u_core_clock_mux" in output, output


def test_open_chain_fails_in_both_checks():
    code, output = run("lane_chain_open")
    assert code != 0, output
    assert failures(output, "scan chains")[:2] == [
        "chain 2 ends at net u_win_walk.row_2[0] after 1 flop",
        "2 scan flops on no chain (u_win_walk.row_2[1]$_DFF_PN0_)"], output
    assert failures(output, "scan shift") == ["chain 2: scan_out stays 0"], output


def test_crossed_lane_inputs_fail_in_both_checks():
    code, output = run("top_lanes_crossed")
    assert code != 0, output
    assert failures(output, "scan chains")[:2] == ["chain 1 reaches scan_out[2]", "chain 2 reaches scan_out[1]"], output
    assert failures(output, "scan shift") == [
        "chain 1: scan_out[1] carries the pattern of scan_in[2]",
        "chain 2: scan_out[2] carries the pattern of scan_in[1]"], output


def test_synchronizer_at_a_segment_end_fails():
    code, output = run("top_sync_tail")
    assert code != 0, output
    assert failures(output, "scan chains")[:1] == [
        "chain 6 ends a segment on synchronizer first stage u_clk_rst.u_core_reset_sync.stage1$_DFF_PP0_, "
        "ahead of the lane"], output
    # The flush alone can't see it
    assert not failures(output, "scan shift"), output


def test_missing_lockup_latch_fails():
    code, output = run("top_no_lockup")
    assert code != 0, output
    assert failures(output, "scan chains")[:1] == [
        "chain 9 changes clock at u_blk_dispatch.lane_9[0]$_DFF_PP0_ without a lockup latch"], output
    assert not failures(output, "scan shift"), output
