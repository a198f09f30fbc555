#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import bench_run  # noqa: E402

CHECKS = "tests/idle/idle_gate_checks.sv"
BENCHES = {
    "idle": ["tb/lane_ref.sv", CHECKS, "tests/idle/idle_lane_tb.sv"],
    "lane": ["tb/lane_ref.sv", "tb/lane_tb.sv", CHECKS],
}
CHECK_FAIL = re.compile(r"IDLE CHECK FAIL (\w+)")
STRETCH = re.compile(r"idle gate: first stretch of (\d+) closed edges")


def fail(name, message):
    print(f"IDLE RUN FAIL {name}: {message}")
    sys.exit(1)


def copy_with_patch(name, patch, out):
    copy = out / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(out), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        fail(name, f"{patch} does not apply to rtl/")
    return copy


def file_list(name, bench, rtl, ports_only):
    design = json.loads((ROOT / "designs" / "mc_lane.json").read_text())
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail(name, "PDK_ROOT is not set")
    sram = Path(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [sram / model for model in bench_run.SRAM_MODELS]
    files += [ROOT / model for model in bench_run.CELL_MODELS]
    files += [rtl / Path(path).relative_to("rtl") for path in design["files"]]
    files += [ROOT / path for path in BENCHES[bench] if not (ports_only and path == CHECKS)]
    for path in files:
        if not path.is_file():
            fail(name, f"missing {path}")
    defines = ["+define+FUNCTIONAL"] + (["+define+PORTS_ONLY"] if ports_only else [])
    return defines + [str(path) for path in files], design["clocks"][0]["period_ns"]


def main():
    parser = argparse.ArgumentParser(description="A lane bench run with the idle gate's bound checks.")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list and plusargs follow")
    parser.add_argument("--bench", choices=sorted(BENCHES), default="idle")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of rtl/ in the run folder")
    parser.add_argument("--ports-only", action="store_true",
                        help="the idle bench as sign-off runs it: one lane, no reference and no bound checks")
    parser.add_argument("--expect-fail", metavar="CHECKS",
                        help="pass only if the run fails and each of these bound checks (or 'bench'), "
                             "separated by commas, reports it")
    parser.add_argument("--stretches", action="store_true",
                        help="also require closed stretches of both an odd and an even length")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("plusargs", nargs="*", help="the run's plusargs; none runs every run of the lane's design file")
    args = parser.parse_args()

    if not args.plusargs:
        design = json.loads((ROOT / "designs" / "mc_lane.json").read_text())
        for index, plusargs in enumerate(design["bench"]["plusargs"]):
            command = [sys.executable, __file__, "--simulator", args.simulator, "--bench", args.bench,
                       "--out", str(args.out / f"run{index}"), "--timeout", str(args.timeout)]
            command += ["--patch", str(args.patch)] if args.patch else []
            command += ["--expect-fail", args.expect_fail] if args.expect_fail else []
            command += ["--ports-only"] if args.ports_only else []
            if subprocess.run(command + shlex.split(plusargs)).returncode != 0:
                sys.exit(1)
        return

    name = f"{args.bench}{' ports only' if args.ports_only else ''} {' '.join(args.plusargs)}"
    name += f" with {args.patch.name}" if args.patch else ""
    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    rtl = copy_with_patch(name, args.patch, out) if args.patch else ROOT / "rtl"
    files, period = file_list(name, args.bench, rtl, args.ports_only)
    list_path = out / "files.f"
    list_path.write_text("\n".join(files) + "\n")

    command = shlex.split(args.simulator) + [str(list_path)] + args.plusargs + [f"+period_ns={period:g}"]
    log_path = out / "sim.log"
    print(" ".join(command))
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=args.timeout)
    except FileNotFoundError:
        fail(name, f"no simulator {command[0]}")
    except subprocess.TimeoutExpired:
        fail(name, f"time-out after {args.timeout} s")
    log_path.write_text(result.stdout)

    problem = bench_run.verdict(result.returncode, result.stdout)
    checks = CHECK_FAIL.findall(result.stdout)
    if args.expect_fail:
        if problem is None:
            fail(name, f"passed, but the broken copy must fail, log in {log_path}")
        if result.returncode == 0:
            fail(name, f"no simulator error, so the failure is not the checks', log in {log_path}")
        seen = sorted(set(checks)) + (["bench"] if "BENCH FAIL" in result.stdout else [])
        missing = [check for check in args.expect_fail.split(",") if check not in seen]
        if missing:
            fail(name, f"failed on {', '.join(seen) or problem}, not on {', '.join(missing)}, log in {log_path}")
        first = next(line for line in result.stdout.splitlines()
                     if "IDLE CHECK FAIL" in line or "BENCH FAIL" in line)
        print(f"IDLE RUN PASS {name}: fails as it must ({', '.join(seen)}); first: {first.strip()}")
        return

    if problem:
        fail(name, f"{problem}, log in {log_path}")
    if checks:
        fail(name, f"bound check {checks[0]} failed, log in {log_path}")
    lengths = sorted({int(length) for length in STRETCH.findall(result.stdout)})
    if args.stretches and not (any(n % 2 for n in lengths) and any(n % 2 == 0 for n in lengths)):
        fail(name, f"closed stretches of lengths {lengths} only, both parities are needed")
    print(f"IDLE RUN PASS {name}: closed stretches of {len(lengths)} lengths up to {max(lengths, default=0)} edges, "
          f"log in {log_path}")


if __name__ == "__main__":
    main()
