import importlib.util
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_timing_bad"
SCRIPT = ROOT / "scripts" / "flat_timing.py"
CELLS = Path(os.environ.get("PDK_ROOT", "PDK_ROOT")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]

# make passes the project's timer; alone, the tests use OpenSTA.
TIMER = os.environ.get("FLAT_TIMER", "sta -no_init -no_splash -exit -threads 2")

spec = importlib.util.spec_from_file_location("flat_cases", CASES / "make_cases.py")
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    out = tmp_path_factory.mktemp("flat_cases")
    generator.main(out)
    return out


def case_options(cases, top, block, out):
    options = ["--timer", TIMER, "--top-run", str(cases / top), "--block-run", str(cases / block), "--top",
               "case_top", "--block", "case_block", "--sdc", str(CASES / "case.sdc"), "--out", str(out)]
    for corner in CORNERS:
        options += ["--corner", corner, f"{CELLS / f'sg13g2_stdcell_{corner}.lib'} {cases / 'case_pll.lib'}"]
    return options


def run(script, options):
    result = subprocess.run([sys.executable, str(script), *options], capture_output=True, text=True, timeout=600,
                            cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def failing(output):
    return {line.split()[0] for line in output.splitlines() if line[37:49].strip() == "FAIL"}


def test_generator_writes_both_runs_of_each_case(cases):
    for run in ("top", "block", "block_late_clock"):
        assert (cases / run / "layout" / "final.v").is_file()
        for corner in CORNERS:
            assert (cases / run / "parasitics" / f"{corner}.spef").is_file()


def test_good_design_passes(cases, tmp_path):
    code, output = run(SCRIPT, case_options(cases, "top", "block", tmp_path) + ["--mode", "func"])
    assert code == 0, output
    assert output.count(" PASS ") == 5 * len(CORNERS), output


def test_late_block_clock_fails_hold_across_the_edge(cases, tmp_path):
    code, output = run(SCRIPT, case_options(cases, "top", "block_late_clock", tmp_path) + ["--mode", "func"])
    assert code == 1, output
    assert failing(output) == {f"hold/func/{corner}" for corner in CORNERS}, output
    assert "across a block's edge" in output


def test_unconstrained_output_fails(cases, tmp_path):
    sdc = tmp_path / "case.sdc"
    sdc.write_text("".join(line for line in (CASES / "case.sdc").read_text().splitlines(keepends=True)
                           if "out_data" not in line))
    options = case_options(cases, "top", "block", tmp_path / "out") + ["--mode", "func"]
    options[options.index("--sdc") + 1] = str(sdc)
    code, output = run(SCRIPT, options)
    assert code == 1, output
    assert failing(output) == {f"constrained/func/{corner}" for corner in CORNERS}, output
    assert "(out_data)" in output


def test_missing_parasitics_are_not_available(cases, tmp_path):
    block = tmp_path / "block"
    shutil.copytree(cases / "block", block)
    (block / "parasitics" / f"{CORNERS[1]}.spef").unlink()
    code, output = run(SCRIPT, case_options(cases, "top", block, tmp_path / "out"))
    assert code == 1
    assert f"not available yet: {block / 'parasitics' / CORNERS[1]}.spef" in output


def test_unreadable_divider_fails(cases, tmp_path):
    block = tmp_path / "block"
    shutil.copytree(cases / "block", block)
    spef = block / "parasitics" / f"{CORNERS[0]}.spef"
    spef.write_text(spef.read_text().replace("*DIVIDER /", "*DIVIDER |"))
    code, output = run(SCRIPT, case_options(cases, "top", block, tmp_path / "out"))
    assert code == 1
    assert failing(output) == {"inputs"}, output


def test_timer_that_fails_fails_every_session(cases, tmp_path):
    options = case_options(cases, "top", "block", tmp_path)
    options[options.index("--timer") + 1] = "false"
    code, output = run(SCRIPT, options)
    assert code == 1
    assert failing(output) == {f"run/{mode}/{corner}" for mode in ("func", "shift") for corner in CORNERS}, output


@pytest.mark.parametrize("line", ["setup_wns -1.0\n", "cells 12\nend\n"])
def test_cut_summary_fails(tmp_path, line):
    sys.path.insert(0, str(ROOT / "scripts"))
    import flat_timing
    summary = tmp_path / "summary.txt"
    summary.write_text(line)
    with pytest.raises(flat_timing.InputError):
        flat_timing.read_summary(summary)


def checks_module():
    spec = importlib.util.spec_from_file_location("flat_timing", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_spare_flops_are_left_out_of_unclocked_pins(tmp_path):
    (tmp_path / "checks.rpt").write_text("Warning: There are 2 unclocked register/latch pins.\n"
                                         "  spare_0_0_dff0/CLK\n  u_lane0/spare_3_1_dff1/CLK\n")
    gaps, spares = checks_module().unconstrained(tmp_path, set())
    assert gaps == {} and spares == 2


def test_unclocked_register_beside_spares_fails(tmp_path):
    (tmp_path / "checks.rpt").write_text("Warning: There are 2 unclocked register/latch pins.\n"
                                         "  spare_0_0_dff0/CLK\n  u_cfg_regs.reject$_DFF_PP0_/CLK\n"
                                         "Warning: There is 1 unconstrained endpoint.\n  u_lane0/spare_out\n")
    gaps, spares = checks_module().unconstrained(tmp_path, set())
    assert gaps == {"unclocked register/latch pins": ["u_cfg_regs.reject$_DFF_PP0_/CLK"],
                    "unconstrained endpoint": ["u_lane0/spare_out"]}
    assert spares == 1
