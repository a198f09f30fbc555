import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "lane_budget"
SCRIPT = ROOT / "scripts" / "lane_budget.py"
FIGURES = CASES / "figures_func_slow.txt"

sys.path.insert(0, str(ROOT / "scripts"))
import lane_budget  # noqa: E402


def case_pins():
    """The lane pins of the case, taken from its own figures."""
    session = lane_budget.read_figures(FIGURES, "func", "slow")
    return {name: direction for (_, name), (direction, *_) in session.pins.items()}


def judge(budgets_file, figures_file=FIGURES, pending=None):
    budgets = lane_budget.read_budgets(budgets_file)
    try:
        session = lane_budget.read_figures(figures_file, "func", "slow")
    except lane_budget.InputError as error:
        session = str(error)
    return lane_budget.compare(budgets, {"func/slow": session}, case_pins(), ["u_lane1"], pending)


def line_of(lines, start):
    found = [line for line in lines if line.strip().startswith(start)]
    assert found, f"no line starts with {start}"
    return found[0]


def edited(tmp_path, old, new):
    text = FIGURES.read_text()
    assert old in text
    path = tmp_path / "figures.txt"
    path.write_text(text.replace(old, new))
    return path


# BUDGET TABLE

def test_table_as_the_constraints_read_it():
    budgets = lane_budget.read_budgets(ROOT / "constraints" / "mc_lane_budgets.tcl")
    interfaces = [budget.interface for budget in budgets]
    assert list(dict.fromkeys(interfaces)) == ["blk", "blk_data", "rsd", "rsd_data", "fill", "fill_data",
                                               "fill_credit", "miss", "miss_data", "pix", "pix_data", "rst_n",
                                               "scan_en", "scan_in", "scan_out"]
    limits = {(budget.interface, budget.direction): (budget.max, budget.min) for budget in budgets}
    assert limits[("blk_data", "input")] == (5.8, 0.0)
    assert limits[("blk", "output")] == (6.4, 0.0)
    assert limits[("scan_en", "input")] == (3.0, 0.0)
    blk = next(budget for budget in budgets if budget.interface == "blk" and budget.direction == "input")
    assert blk.matches("blk_valid") and not blk.matches("blk_data[17]") and not blk.matches("blk_ready")


def test_real_budgets_pass():
    lines, failed = judge(ROOT / "constraints" / "mc_lane_budgets.tcl")
    assert failed == 0, "\n".join(lines)
    scan_enable = lines[lines.index(next(line for line in lines if line.startswith("scan_en:"))) + 2]
    assert scan_enable.split()[1:5] == ["-", "3.000", "-", "unconstrained"] and scan_enable.endswith("PASS, unconstrained")
    assert lines[-1] == "failed items: 0"


# BAD CASES

def test_tight_budget_fails():
    lines, failed = judge(CASES / "tight_budgets.tcl")
    assert failed == 1, "\n".join(lines)
    row = line_of(lines, "input/func/slow")
    assert "4.348" in row and "-0.348" in row and "u_lane1/blk_data[0]" in row and row.endswith("FAIL")


def test_tight_budget_pending():
    lines, failed = judge(CASES / "tight_budgets.tcl", pending={"lane_budget.blk/input/func/slow": "known"})
    assert failed == 0 and line_of(lines, "input/func/slow").endswith("FAIL pending")
    lines, failed = judge(ROOT / "constraints" / "mc_lane_budgets.tcl",
                          pending={"lane_budget.blk/input/func/slow": "known"})
    assert failed == 1 and any("nothing fails under it" in line for line in lines)


def test_min_under_budget_fails(tmp_path):
    figures = edited(tmp_path, "pix_data[0] output max 1.7499 min 1.3127", "pix_data[0] output max 1.7499 min -0.0200")
    lines, failed = judge(ROOT / "constraints" / "mc_lane_budgets.tcl", figures)
    assert failed == 1
    assert any("-0.020" in line and "u_lane1/pix_data[0]" in line and line.endswith("FAIL") for line in lines)


def test_unparsed_line_fails(tmp_path):
    figures = edited(tmp_path, "pin u_lane1 rsd_valid input max 1.0010", "pin u_lane1 rsd_valid input max 1,0010")
    lines, failed = judge(ROOT / "constraints" / "mc_lane_budgets.tcl", figures)
    assert failed == 1 and "cannot read" in line_of(lines, "run/func/slow")


def test_missing_pin_fails(tmp_path):
    figures = edited(tmp_path, "pin u_lane1 miss_ready input max 0.8891 min 0.7535 domains core_clk\n", "")
    lines, failed = judge(ROOT / "constraints" / "mc_lane_budgets.tcl", figures)
    assert failed == 1 and "no figure for u_lane1/miss_ready" in line_of(lines, "pins/func/slow")


def test_unfinished_session_fails(tmp_path):
    figures = edited(tmp_path, "\nend\n", "\n")
    lines, failed = judge(ROOT / "constraints" / "mc_lane_budgets.tcl", figures)
    assert failed == 1 and "stops before its end" in line_of(lines, "run/func/slow")


def test_other_clock_fails(tmp_path):
    figures = edited(tmp_path, "fill_pic input max 0.9756 min 0.7934 domains core_clk",
                     "fill_pic input max 0.9756 min 0.7934 domains core_clk,ring_clk")
    lines, failed = judge(ROOT / "constraints" / "mc_lane_budgets.tcl", figures)
    assert failed == 1 and "takes data of ring_clk" in line_of(lines, "pins/func/slow")


def test_pin_without_budget_fails():
    budgets = [budget for budget in lane_budget.read_budgets(ROOT / "constraints" / "mc_lane_budgets.tcl")
               if budget.interface != "rst_n"]
    session = lane_budget.read_figures(FIGURES, "func", "slow")
    lines, failed = lane_budget.compare(budgets, {"func/slow": session}, case_pins(), ["u_lane1"])
    assert failed == 1 and "input rst_n has no budget" in line_of(lines, "budgets")


# INPUTS OF THE SCRIPT

def test_lane_pins_and_instances(tmp_path):
    lef = tmp_path / "mc_lane.lef"
    lef.write_text("MACRO mc_lane\n  CLASS BLOCK ;\n"
                   "  PIN clk\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n  END clk\n"
                   "  PIN blk_ready\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n  END blk_ready\n"
                   "  PIN blk_data[0]\n    DIRECTION INPUT ;\n  END blk_data[0]\n"
                   "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n"
                   "END mc_lane\n")
    assert lane_budget.lane_pins(lef, "mc_lane", "clk") == {"blk_ready": "output", "blk_data[0]": "input"}
    layout = tmp_path / "layout.def"
    layout.write_text("DESIGN ickworth_mc ;\nCOMPONENTS 3 ;\n    - u_lane0 mc_lane + PLACED ( 0 0 ) N ;\n"
                      "    - u_buf sg13g2_buf_2 + PLACED ( 0 0 ) N ;\n    - u_lane1 mc_lane + PLACED ( 9 0 ) N ;\n"
                      "END COMPONENTS\n")
    assert lane_budget.lane_instances(layout, "mc_lane") == ["u_lane0", "u_lane1"]
    layout.write_text("DESIGN ickworth_mc ;\nCOMPONENTS 3 ;\n    - u_lane0 mc_lane + PLACED ( 0 0 ) N ;\n")
    with pytest.raises(lane_budget.InputError):
        lane_budget.lane_instances(layout, "mc_lane")


def fake_layout(tmp_path, timer_body):
    """Inputs in the shape of the routed top, and a timer that writes the case's figures."""
    layout = tmp_path / "final"
    views = tmp_path / "views"
    layout.mkdir()
    views.mkdir()
    (layout / "layout.def").write_text("COMPONENTS 1 ;\n    - u_lane1 mc_lane + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    (layout / "layout.lef").write_text("")
    (layout / "slow.spef").write_text("")
    pins = "".join(f"  PIN {name}\n    DIRECTION {direction.upper()} ;\n  END {name}\n"
                   for name, direction in case_pins().items())
    (views / "mc_lane.lef").write_text(f"MACRO mc_lane\n{pins}END mc_lane\n")
    (views / "mc_lane_slow.latency").write_text("mean 1.8525\nearly mean 1.6761\n")
    (tmp_path / "cells.lib").write_text("")
    timer = tmp_path / "timer.py"
    timer.write_text(f"import os, shutil, sys\nfigures = {str(FIGURES)!r}\nout = os.environ['BUDGET_DIR']\n{timer_body}\n")
    return ["--timer", f"{sys.executable} {timer}", "--layout", str(layout), "--lane-views", str(views),
            "--corner", "slow", str(tmp_path / "cells.lib"), "--mode", "func", "--out", str(tmp_path / "report.txt")]


def run(options):
    return subprocess.run([sys.executable, str(SCRIPT), *options], capture_output=True, text=True, timeout=120,
                          cwd=ROOT)


def test_script_passes_with_a_timer(tmp_path):
    result = run(fake_layout(tmp_path, "shutil.copy(figures, os.path.join(out, 'figures.txt'))"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "failed items: 0" in (tmp_path / "report.txt").read_text()


def test_script_fails_on_tight_budget(tmp_path):
    options = fake_layout(tmp_path, "shutil.copy(figures, os.path.join(out, 'figures.txt'))")
    result = run(options + ["--budgets", str(CASES / "tight_budgets.tcl")])
    assert result.returncode == 1 and "failed items: 1" in result.stdout


def test_script_fails_when_the_session_fails(tmp_path):
    result = run(fake_layout(tmp_path, "print('Error: lane budget: the top holds no mc_lane'); sys.exit(1)"))
    assert result.returncode == 1
    assert "the session exited 1: Error: lane budget: the top holds no mc_lane" in result.stdout


def test_script_fails_without_inputs(tmp_path):
    options = fake_layout(tmp_path, "pass")
    (tmp_path / "final" / "slow.spef").unlink()
    result = run(options)
    assert result.returncode == 1 and "not available yet" in result.stdout and "slow.spef" in result.stdout
