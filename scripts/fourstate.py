#!/usr/bin/env python3
import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate"
PASS_LINE = "FOURSTATE PASS"

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]

# The cell library's primitives must come before its cells.
CELL_LIBRARY = ["sg13g2_udp.v", "sg13g2_stdcell.v"]
CELL_MODELS = ["sg13g2_mux2_2.sv", "sg13g2_slgcp_1.sv"]


def fail(message):
    print(f"FOURSTATE FAIL: {message}")
    sys.exit(1)


def kit_folder(*parts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    return Path(pdk_root, "ihp-sg13g2", "libs.ref", *parts)


def rtl_sources(rtl):
    package = rtl / "common" / "mc_pkg.sv"
    sources = [package]
    sources += [path for path in sorted((rtl / "common").glob("*.sv")) if path != package]
    sources += sorted((rtl / "lane").glob("*.sv"))
    # The PLL's simulation model takes the place of its stub
    sources += [path for path in sorted((rtl / "top").glob("*.sv")) if path.name != "mc_pll.sv"]
    return sources


def copy_with_patch(patch, out):
    copy = out / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    command = ["patch", "--batch", "--forward", "-p1", "-d", str(out), "-i", str(patch)]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail("no patch command")
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"{patch.name} does not apply to rtl/")
    return copy


def file_list(args, out):
    sram = kit_folder("sg13g2_sram", "verilog")
    files = [sram / name for name in SRAM_MODELS]

    if args.design == "rtl":
        rtl = copy_with_patch(args.patch, out) if args.patch else ROOT / "rtl"
        files += [BENCH / name for name in CELL_MODELS]
        files += rtl_sources(rtl)
    else:
        cells = kit_folder("sg13g2_stdcell", "verilog")
        files += [cells / name for name in CELL_LIBRARY]
        files += [args.netlist, args.lane_netlist]

    files += [ROOT / "tb" / "mc_pll_model.sv", BENCH / "fourstate_tb.sv"]
    for path in files:
        if not Path(path).is_file():
            fail(f"missing {path}")
    return ["+define+FUNCTIONAL"] + [os.path.abspath(path) for path in files]


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation of ickworth_mc from reset with idle inputs.")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list is added as its last argument")
    parser.add_argument("--design", choices=["rtl", "netlist"], default="rtl")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of rtl/ (bad input)")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/ickworth_mc/synth/synth.v")
    parser.add_argument("--lane-netlist", type=Path, default=ROOT / "build/mc_lane/synth/synth.v")
    parser.add_argument("--out", type=Path, help="run folder (default build/fourstate/DESIGN)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    if args.patch and args.design != "rtl":
        fail("a patch applies to the RTL only")
    if args.patch:
        args.patch = args.patch.resolve()
    out = Path(os.path.abspath(args.out or ROOT / "build" / "fourstate" / args.design))
    out.mkdir(parents=True, exist_ok=True)

    list_path = out / "files.f"
    list_path.write_text("\n".join(file_list(args, out)) + "\n")

    command = shlex.split(args.simulator) + [str(list_path)]
    log_path = out / "sim.log"
    print(" ".join(command))
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"no simulator {command[0]}")
    except subprocess.TimeoutExpired as expired:
        output = expired.output or b""
        log_path.write_text(output.decode() if isinstance(output, bytes) else output)
        fail(f"time-out after {args.timeout} s, log in {log_path}")
    log_path.write_text(result.stdout)
    print(result.stdout, end="")

    if result.returncode != 0:
        fail(f"simulator exit {result.returncode}, log in {log_path}")
    if PASS_LINE not in result.stdout:
        fail(f"the bench did not finish, log in {log_path}")


if __name__ == "__main__":
    main()
