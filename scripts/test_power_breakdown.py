import hashlib
import json
import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "power_small"
BREAKDOWN = ROOT / "scripts" / "power_breakdown.py"
ACTIVITY = ROOT / "scripts" / "power_activity.py"

spec = importlib.util.spec_from_file_location("power_case", CASE / "make_case.py")
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(script), *map(str, arguments)], capture_output=True, text=True,
                            timeout=60, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def activity(tmp_path, log):
    return run(ACTIVITY, "--simulator", "none", "--name", "small", "--log", log, "--out", tmp_path)


def breakdown(tmp_path, run_folder, activity_json, *extra):
    out = tmp_path / "breakdown.rst"
    code, output = run(BREAKDOWN, "--lane-def", CASE / "small.def", "--top-def", CASE / "small.def",
                       "--run", f"mc_lane:paced={run_folder}", "--run", f"ickworth_mc:paced={run_folder}",
                       "--activity", f"paced={activity_json}", *extra, "--out", out)
    return code, output, out.read_text() if out.is_file() else ""


def row(text, name, section=None):
    if section:
        text = text[text.index(section):]
    for line in text.splitlines():
        if line.startswith(name + "  "):
            return line.split()
    raise AssertionError(f"no row {name}")


def cells(text, *first):
    for line in text.splitlines():
        if tuple(line.split()[:len(first)]) == first:
            return line.split()[len(first):]
    raise AssertionError(f"no row {' '.join(first)}")


def test_committed_case_matches_its_generator(tmp_path):
    generator.write(tmp_path)
    for name in generator.FILES:
        assert (tmp_path / name).read_text() == (CASE / name).read_text(), f"regenerate {name}"


def test_small_case_is_broken_down(tmp_path):
    code, output = activity(tmp_path, CASE / "activity.log")
    assert code == 0, output
    code, output, text = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json")
    assert code == 0, output
    # _10_ reaches three units and _11_ two, so each is split evenly between them, and the inferred gate and
    # its copy go with their registers
    assert row(text, "tag store")[2] == "7.000"
    assert row(text, "window walk")[2] == "5.000"
    assert row(text, "residual FIFO")[2] == "4.000"
    assert row(text, "idle gate")[2] == "1.000"
    assert row(text, "clock tree")[2] == "5.000"
    assert row(text, "sum")[1] == "22.000"
    registers = " ".join(row(text, "mc_lane", "Registers by clock"))
    assert registers == "mc_lane 5 1 (1.00 mW) 2 (2.00 mW) 1 (3.00 mW) 1 (2.00 mW) 0 (0.00 mW) 60.0%"
    assert "5 of the 5 registers, spare flops left out, and 4 of the 4 macros are behind the idle gate" in text
    assert "u_rsd_fifo.gen_row[0].u_gate  1" in text
    # The lanes' 28 mW come out of the top's figures
    assert row(text, "ickworth_mc (own)")[4] == "17.00"
    # The inferred gate's registers no longer hold through an enable, so their changes are left out
    assert "change in 1.00% of cycles" in text
    assert row(text, "mc_lane", "Clock tree")[1:4] == ["2", "10", "0"]
    assert row(text, "mc_lane", "Clock tree")[-2:] == ["4", "4.000"]
    digest = hashlib.sha256((CASE / "small.def").read_bytes()).hexdigest()
    assert f"``mc_lane`` DEF SHA-256 {digest}" in text


def test_lane_bench_activity_is_tabled(tmp_path):
    activity(tmp_path, CASE / "activity.log")
    code, output, text = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json",
                                   "--activity", f"lane:paced={tmp_path / 'activity_small.json'}")
    assert code == 0, output
    assert row(text, "paced", "The lane bench's run")[1:3] == ["1000", "50.0%"]


def test_other_layout_fails(tmp_path):
    activity(tmp_path, CASE / "activity.log")
    code, output, _ = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json",
                                "--expect-sha256", "mc_lane=" + "0" * 64)
    assert code == 1
    assert "SHA-256" in output


def test_unparsed_instance_line_fails(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(CASE / "run", folder)
    table = folder / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("0.003\t", "three\t", 1))
    activity(tmp_path, CASE / "activity.log")
    code, output, _ = breakdown(tmp_path, folder, tmp_path / "activity_small.json")
    assert code == 1
    assert "POWER BREAKDOWN FAIL" in output and "unparsed" in output


def test_missing_report_fails(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(CASE / "run", folder)
    (folder / "report.json").unlink()
    activity(tmp_path, CASE / "activity.log")
    code, output, _ = breakdown(tmp_path, folder, tmp_path / "activity_small.json")
    assert code == 1
    assert "missing" in output and "report.json" in output


def test_unparsed_activity_line_fails(tmp_path):
    log = tmp_path / "bad.log"
    log.write_text((CASE / "activity.log").read_text().replace("enable 300", "enable three", 1))
    code, output = activity(tmp_path, log)
    assert code == 1
    assert "unparsed line" in output


def test_activity_without_window_fails(tmp_path):
    log = tmp_path / "bad.log"
    log.write_text("\n".join(line for line in (CASE / "activity.log").read_text().splitlines()
                             if "window" not in line) + "\n")
    code, output = activity(tmp_path, log)
    assert code == 1
    assert "no traffic window" in output


def test_lanes_counted_from_their_own_run_come_out(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(CASE / "run", folder)
    report = json.loads((folder / "report.json").read_text())
    report["checks"]["power"]["notes"] = ["each mc_lane counts with the 7.00 mW of its own run"]
    (folder / "report.json").write_text(json.dumps(report))
    table = folder / "power" / "instances.tsv"
    table.write_text("\n".join(line if not line.startswith("u_lane") else "\t".join(line.split("\t")[:2] + ["0.0"] * 4)
                               for line in table.read_text().splitlines()) + "\n")
    activity(tmp_path, CASE / "activity.log")
    code, output, text = breakdown(tmp_path, folder, tmp_path / "activity_small.json")
    assert code == 0, output
    assert row(text, "ickworth_mc (own)")[4] == "17.00"
    assert "counted each lane copy at its own run's 7.00 mW" in text


def test_gate_duty_by_kind(tmp_path):
    activity(tmp_path, CASE / "activity.log")
    code, output, text = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json")
    assert code == 0, output
    gates = text[text.index("Clock gates"):]
    # Kind, gates, cells, registers and open share; the copy counts with its gate
    assert cells(gates, "mc_lane", "idle", "gate")[:5] == ["1", "1", "2", "75.0%", "75.0%"]
    assert cells(gates, "mc_lane", "inferred")[:5] == ["1", "2", "2", "10.0%", "10.0%"]
    assert cells(gates, "mc_lane", "RTL")[:5] == ["1", "1", "1", "1.0%", "1.0%"]
    assert "the idle gate is open, so the clock behind it runs, in 75.0% of the cycles" in gates
    assert cells(gates, "tag", "store")[:3] == ["1", "2", "10.0%"]


def test_activity_without_a_gate_clock_fails(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(CASE / "run", folder)
    annotated = folder / "activity" / "activity.tcl"
    annotated.write_text("".join(line + "\n" for line in annotated.read_text().splitlines()
                                 if "copy1.GCLK" not in line))
    activity(tmp_path, CASE / "activity.log")
    code, output, _ = breakdown(tmp_path, folder, tmp_path / "activity_small.json")
    assert code == 1
    assert "no activity of clockgate$_1_copy1.GCLK" in output


def baseline(tmp_path):
    activity(tmp_path, CASE / "activity.log")
    path = tmp_path / "baseline.csv"
    code, output, _ = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json", "--commit", "abc1234",
                                "--baseline-out", path)
    assert code == 0, output
    return path


def test_baseline_is_compared(tmp_path):
    path = baseline(tmp_path)
    lines = path.read_text().splitlines()
    assert lines[0].startswith("# generated by scripts/power_breakdown.py on the layouts built from commit abc1234")
    assert "class,subsystem,paced,total,197.0000" in lines
    path.write_text("\n".join(line.replace("tag store,7.0000", "tag store,5.0000") for line in lines) + "\n")
    code, output, text = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json", "--before", path)
    assert code == 0, output
    compared = text[text.index("Before and after"):]
    assert "abc1234" in compared.splitlines()[3]
    assert cells(compared, "subsystem", "(top", "+", "4", "lanes)", "total") == ["197.000", "197.000", "+0.000", "+0.0%"]
    assert row(compared, "tag store")[2:] == ["5.000", "7.000", "+2.000", "+40.0%"]


def test_baseline_without_a_row_fails(tmp_path):
    path = baseline(tmp_path)
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines()
                            if not line.startswith("unit,mc_lane,paced,tag store")))
    code, output, _ = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json", "--before", path)
    assert code == 1
    assert "no row unit,mc_lane,paced,tag store" in output


def test_baseline_without_its_generator_fails(tmp_path):
    path = baseline(tmp_path)
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines()[1:]))
    code, output, _ = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json", "--before", path)
    assert code == 1
    assert "does not name the generator" in output


def test_unset_layout_hash_fails(tmp_path):
    activity(tmp_path, CASE / "activity.log")
    code, output, _ = breakdown(tmp_path, CASE / "run", tmp_path / "activity_small.json",
                                "--expect-sha256", "mc_lane=")
    assert code == 1
    assert "no SHA-256 to hold the DEF to" in output


def test_lane_alone(tmp_path):
    out = tmp_path / "breakdown.rst"
    code, output = run(BREAKDOWN, "--lane-def", CASE / "small.def", "--run", f"mc_lane:paced={CASE / 'run'}",
                       "--out", out)
    assert code == 0, output
    text = out.read_text()
    assert row(text, "mc_lane  paced")[3] == "45.00"
    assert "ickworth_mc" not in text and "Lane activity" not in text
    assert cells(text[text.index("Clock gates"):], "mc_lane", "inferred")[0] == "1"
