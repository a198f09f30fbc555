#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PASS_LINE = "BENCH PASS"
FAIL_WORD = "BENCH FAIL"

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]
CELL_MODELS = ["tests/fourstate/sg13g2_mux2_2.sv", "tests/fourstate/sg13g2_slgcp_1.sv"]
PLL_STUB = "rtl/top/mc_pll.sv"
PLL_MODEL = "tb/mc_pll_model.sv"


def fail(name, message):
    print(f"BENCH RUN FAIL {name}: {message}")
    sys.exit(1)


def file_list(name, design):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail(name, "PDK_ROOT is not set")
    sram = Path(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [sram / model for model in SRAM_MODELS] + [ROOT / model for model in CELL_MODELS]

    # The PLL's simulation model takes the place of its stub
    sources = [PLL_MODEL if path == PLL_STUB else path for path in design["files"]]
    files += [ROOT / path for path in sources + design["bench"]["files"]]
    for path in files:
        if not path.is_file():
            fail(name, f"missing {path}")
    return ["+define+FUNCTIONAL"] + [str(path) for path in files]


# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL
def verdict(code, output):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if code != 0:
        return f"simulator exit {code}"
    if any(FAIL_WORD in line for line in lines):
        return next(line for line in lines if FAIL_WORD in line)
    if not lines or lines[-1] != PASS_LINE:
        return f"the last line is {lines[-1]!r}, not {PASS_LINE}" if lines else "the bench printed nothing"
    return None


def main():
    parser = argparse.ArgumentParser(description="One run of a level's testbench on the RTL, judged by its last line.")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list and the plusargs are added after it")
    parser.add_argument("--design", type=Path, required=True, help="the level's design file")
    parser.add_argument("--out", type=Path, required=True, help="run folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("plusargs", nargs="+", help="the run's plusargs")
    args = parser.parse_args()

    name = " ".join(args.plusargs)
    design = json.loads((ROOT / args.design).read_text())
    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    list_path = out / "files.f"
    list_path.write_text("\n".join(file_list(name, design)) + "\n")

    # The bench reads the run's period as sign-off gives it, from the first clock
    period = design["clocks"][0]["period_ns"]
    command = shlex.split(args.simulator) + [str(list_path)] + args.plusargs + [f"+period_ns={period:g}"]
    log_path = out / "sim.log"
    print(" ".join(command))
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=args.timeout)
    except FileNotFoundError:
        fail(name, f"no simulator {command[0]}")
    except subprocess.TimeoutExpired as expired:
        output = expired.output or b""
        log_path.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        fail(name, f"time-out after {args.timeout} s, log in {log_path}")
    seconds = time.monotonic() - start
    log_path.write_text(result.stdout)

    for line in result.stdout.splitlines():
        if line.startswith("FIGURE "):
            print(line)
    problem = verdict(result.returncode, result.stdout)
    if problem:
        fail(name, f"{problem}, log in {log_path}")
    print(f"BENCH RUN PASS {name}: {seconds:.1f} s, log in {log_path}")


if __name__ == "__main__":
    main()
