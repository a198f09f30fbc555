#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ACTIVITY = ROOT / "tests" / "activity"
# Design file, probe and the counts that a complete log holds, for each bench
BENCHES = {
    "top": ("design.json", "activity_probe.sv", 4, 11, 68),
    "lane": ("designs/mc_lane.json", "lane_probe.sv", 1, 2, 17),
}
CELL_MODELS = ROOT / "tests" / "fourstate"
PASS_LINE = "BENCH PASS"

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]

WINDOW = re.compile(r"ACTIVITY window cycles (\d+) (?:responses|words) (\d+)$")
LANE = re.compile(r"ACTIVITY lane (\S+) in_flight (\d+) quiet (\d+) quiet_periods (\d+) wake_traffic (\d+)$")
SRAM = re.compile(r"ACTIVITY sram (\S+) read (\d+) write (\d+) enable (\d+)$")
GATE = re.compile(r"ACTIVITY gate (\S+) enable (\d+)$")


def fail(message):
    print(f"POWER ACTIVITY FAIL: {message}")
    sys.exit(1)


def file_list(bench):
    design_file, probe, *_ = BENCHES[bench]
    design = json.loads((ROOT / design_file).read_text())
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    sram = Path(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [sram / name for name in SRAM_MODELS]
    files += [CELL_MODELS / "sg13g2_mux2_2.sv", CELL_MODELS / "sg13g2_slgcp_1.sv"]
    # The PLL's simulation model takes the place of its stub
    files += [ROOT / name for name in design["files"] if not name.endswith("/mc_pll.sv")]
    if bench == "top":
        files += [ROOT / "tb" / "mc_pll_model.sv"]
    files += [ROOT / name for name in design["bench"]["files"]]
    files += [ACTIVITY / "activity_counters.sv", ACTIVITY / probe]
    for path in files:
        if not path.is_file():
            fail(f"missing {path}")
    return ["+define+FUNCTIONAL"] + [str(path) for path in files]


def parse(text, bench):
    result = {"window": None, "lanes": {}, "srams": {}, "gates": {}}
    for line in text.splitlines():
        if not line.startswith("ACTIVITY"):
            continue
        match = WINDOW.match(line)
        if match:
            result["window"] = {"cycles": int(match[1]), "responses": int(match[2])}
            continue
        match = LANE.match(line)
        if match:
            result["lanes"][match[1]] = dict(zip(("in_flight", "quiet", "quiet_periods", "wake_traffic"),
                                                 map(int, match.groups()[1:])))
            continue
        match = SRAM.match(line)
        if match:
            result["srams"][match[1]] = dict(zip(("read", "write", "enable"), map(int, match.groups()[1:])))
            continue
        match = GATE.match(line)
        if match:
            result["gates"][match[1]] = int(match[2])
            continue
        fail(f"unparsed line: {line}")
    if result["window"] is None or result["window"]["cycles"] <= 0:
        fail("no traffic window in the log")
    expected = BENCHES[bench][2:]
    found = (len(result["lanes"]), len(result["srams"]), len(result["gates"]))
    if found != expected:
        fail(f"{found[0]} lanes, {found[1]} SRAM ports and {found[2]} clock gates in the log, expected "
             f"{expected[0]}, {expected[1]} and {expected[2]}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Counts of lane traffic, SRAM accesses and clock gate enables "
                                     "over the traffic window of a bench run.")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list and the plusargs are added at its end")
    parser.add_argument("--name", required=True, help="run name, for the folder and the result")
    parser.add_argument("--bench", choices=sorted(BENCHES), default="top")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power")
    parser.add_argument("--log", type=Path, help="parse this log instead of running the simulator")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    if args.log:
        if not args.log.is_file():
            fail(f"missing {args.log}")
        text = args.log.read_text()
    else:
        list_path = out / f"activity_{args.name}.f"
        list_path.write_text("\n".join(file_list(args.bench)) + "\n")
        command = shlex.split(args.simulator) + ["-f", str(list_path)] + shlex.split(args.plusargs)
        print(" ".join(command))
        log_path = out / f"activity_{args.name}.log"
        try:
            run = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=args.timeout)
        except FileNotFoundError:
            fail(f"no simulator {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"time-out after {args.timeout} s")
        text = run.stdout
        log_path.write_text(text)
        if run.returncode != 0 or PASS_LINE not in text.splitlines():
            fail(f"the bench run did not pass (exit {run.returncode}), log in {log_path}")

    result = parse(text, args.bench)
    result["bench"] = args.bench
    result["plusargs"] = args.plusargs
    result_path = out / f"activity_{args.name}.json"
    result_path.write_text(json.dumps(result, indent=1) + "\n")
    print(f"{args.name}: {result['window']['cycles']} cycles in the window, written to {result_path}")


if __name__ == "__main__":
    main()
