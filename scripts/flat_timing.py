#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
SPARE_PREFIX = "spare_"  # Ickworth-MC specification, Spare cells
TIMEOUT = 3600  # seconds a session

SUMMARY_KEYS = ["cells", "setup_wns", "setup_tns", "setup_failing", "setup_boundary",
                "hold_wns", "hold_tns", "hold_failing", "hold_boundary", "unannotated"]


class InputError(Exception):
    pass


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# INPUTS
# A level's sign-off run leaves its netlist in layout/final.v and its
# parasitics in parasitics/CORNER.spef.

def netlist_of(run):
    return Path(run) / "layout" / "final.v"


def spef_of(run, corner):
    return Path(run) / "parasitics" / f"{corner}.spef"


def missing_inputs(args):
    paths = [netlist_of(args.top_run), netlist_of(args.block_run), *[Path(sdc) for sdc in args.sdc]]
    for corner, libs in args.corner:
        paths += [spef_of(args.top_run, corner), spef_of(args.block_run, corner)]
        paths += [Path(lib) for lib in libs.split()]
    return [path for path in paths if not path.is_file()]


def block_instances(top_netlist, module):
    """Names of the top's instances of the block module."""
    found = re.findall(rf"^\s*{re.escape(module)}\s+(\\?\S+)\s*\(", Path(top_netlist).read_text(), re.M)
    return [name.lstrip("\\") for name in found]


def check_netlists(args):
    if not re.search(rf"^\s*module\s+{re.escape(args.block)}\b", netlist_of(args.block_run).read_text(), re.M):
        raise InputError(f"{netlist_of(args.block_run)} defines no module {args.block}")
    if not re.search(rf"^\s*module\s+{re.escape(args.top)}\b", netlist_of(args.top_run).read_text(), re.M):
        raise InputError(f"{netlist_of(args.top_run)} defines no module {args.top}")
    instances = block_instances(netlist_of(args.top_run), args.block)
    if not instances:
        raise InputError(f"{netlist_of(args.top_run)} has no instance of {args.block}")
    for corner, _ in args.corner:
        for spef in (spef_of(args.top_run, corner), spef_of(args.block_run, corner)):
            with open(spef) as stream:
                head = stream.read(4096)
            divider = re.search(r"^\*DIVIDER\s+(\S)", head, re.M)
            if not divider:
                raise InputError(f"{spef} has no *DIVIDER line")
            if divider[1] != "/":
                raise InputError(f"{spef} divides names with '{divider[1]}', which the flat session can't read")
    return instances


# SESSIONS

def role_of(corner):
    return {"slow": "slow", "typ": "typical", "fast": "fast"}.get(corner.split("_")[0], "typical")


def run_session(args, instances, mode, corner, libs, out, clock=None):
    """One mode at one corner. Returns {key: value}, with lists for repeated keys."""
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.txt", "sinks.tsv", "paths.rpt", "checks.rpt"):
        (out / stale).unlink(missing_ok=True)
    block_spef = spef_of(args.block_run, corner).resolve()
    environment = {
        "FLAT_OUT": str(out.resolve()),
        "FLAT_LIBS": " ".join(str(Path(lib).resolve()) for lib in libs.split()),
        "FLAT_NETLISTS": f"{netlist_of(args.block_run).resolve()} {netlist_of(args.top_run).resolve()}",
        "FLAT_TOP": args.top,
        "FLAT_SPEF": str(spef_of(args.top_run, corner).resolve()),
        "FLAT_BLOCK_SPEFS": " ".join(f"{instance} {block_spef}" for instance in instances),
        "FLAT_BLOCKS": " ".join(instances),
        "FLAT_SDC": " ".join(args.sdc),
        "FLAT_ROOT": str(ROOT),
        "FLAT_VARIABLES": f"SIGNOFF_MODE {mode} SIGNOFF_CORNER {corner} SIGNOFF_ROLE {role_of(corner)}",
    }
    if clock:
        environment |= {"FLAT_CLOCK": clock, "FLAT_PORTS": " ".join(args.port), "FLAT_FORWARDED": args.forwarded}
    command = shlex.split(args.timer) + [str(SCRIPT)]
    started = time.time()
    try:
        with open(out / "session.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT,
                                    env={**os.environ, **environment})
    except subprocess.TimeoutExpired:
        raise InputError(f"the session ran past {TIMEOUT} s; see {out / 'session.log'}")
    except OSError as error:
        raise InputError(f"cannot start '{args.timer}': {error.strerror}")
    seconds = time.time() - started
    if result.returncode != 0:
        tail = [line for line in (out / "session.log").read_text(errors="replace").splitlines() if line.strip()][-1:]
        raise InputError(f"the session exited {result.returncode}: {tail[0] if tail else 'no output'}")
    return read_summary(out / "summary.txt") | {"seconds": seconds}


def read_summary(path):
    if not path.is_file():
        raise InputError(f"the session wrote no {path.name}")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=1)
        if not words:
            continue
        values.setdefault(words[0], []).append(words[1] if len(words) > 1 else "")
    if "end" not in values:
        raise InputError(f"{path} stops before its end")
    for key in SUMMARY_KEYS:
        if key not in values:
            raise InputError(f"{path} has no {key}")
    return values


def number(values, key):
    text = values[key][0]
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{key} reads '{text}'")


# REPORT

class Report:
    def __init__(self, prefix):
        self.prefix = prefix
        self.items = []
        self.notes = []

    def add(self, key, passed, figure):
        self.items.append((key, passed, figure))

    def print(self, title, pending):
        print(title)
        print(f"{'item':36} {'result':12} figure")
        own = {key: reason for key, reason in pending.items() if key.startswith(f"{self.prefix}.")}
        failed = 0
        for key, passed, figure in self.items:
            status = "PASS" if passed else "FAIL"
            if not passed and f"{self.prefix}.{key}" in own:
                status = "FAIL pending"
                own.pop(f"{self.prefix}.{key}")
            elif not passed:
                failed += 1
            print(f"{key:36} {status:12} {figure}")
        for key in own:
            print(f"{'pending row':36} {'FAIL':12} {key} is listed, but nothing fails under it")
            failed += 1
        for note in self.notes:
            print(f"note: {note}")
        print(f"failed items: {failed}")
        return 1 if failed else 0


def read_pending(path):
    rows = {}
    if path:
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].split(maxsplit=1)
            if words:
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def spare_pin(name):
    """A pin of a spare cell, whose clock and inputs are tied by design."""
    return name.rsplit("/", 1)[0].split("/")[-1].startswith(SPARE_PREFIX)


def unconstrained(out, exempt):
    """What check_setup lists, less the clock source ports, the inputs that drive nothing
    and the spare flops' tied clock pins, which come back as a count."""
    path = out / "checks.rpt"
    if not path.is_file():
        raise InputError("the session wrote no checks.rpt")
    counts = {}
    spares = 0
    kind = None
    for line in path.read_text().splitlines():
        heading = re.match(r"Warning: There (?:is|are) (\d+) (.*?)\.?$", line)
        if heading:
            kind = heading[2]
            counts.setdefault(kind, [])
        elif line.startswith(" ") and kind and line.strip():
            name = line.split()[0]
            if kind.startswith("unclocked") and spare_pin(name):
                spares += 1
            elif not (kind.startswith("unconstrained") and name in exempt):
                counts[kind].append(name)
        elif line.strip() and not line.startswith(("wrote ", "generated-by")):
            raise InputError(f"cannot read '{line.strip()}' in checks.rpt")
    return {kind: names for kind, names in counts.items() if names}, spares


def judge(report, values, label, out):
    cells = int(number(values, "cells"))
    blocks = [line.split() for line in values.get("block", [])]
    empty = [name for name, count in blocks if int(count) == 0]
    report.add(f"design/{label}", cells > 0 and bool(blocks) and not empty,
               f"{cells} cells, {plural(len(blocks), 'block instance')}" + (f"; {empty[0]} holds no cell" if empty else "")
               + f", {values['seconds']:.0f} s")
    for side in ("setup", "hold"):
        wns = number(values, f"{side}_wns")
        tns = number(values, f"{side}_tns")
        failing = int(number(values, f"{side}_failing"))
        boundary = number(values, f"{side}_boundary")
        if wns is None or tns is None:
            report.add(f"{side}/{label}", False, "the timer gave no worst slack")
            continue
        across = "no path crosses a block's edge" if boundary is None else f"{boundary:.3f} ns across a block's edge"
        report.add(f"{side}/{label}", wns >= 0 and failing == 0,
                   f"WNS {wns:.3f} ns, TNS {tns:.3f} ns, {plural(failing, 'failing endpoint')}; {across}")
    bare = int(number(values, "unannotated"))
    names = values.get("unannotated_loaded", []) + values.get("unannotated_unknown", [])
    report.add(f"parasitics/{label}", bare == 0,
               f"{plural(bare, 'loaded net')} without parasitics" + (f" ({names[0]})" if names else ""))
    exempt = {line.split()[1] for line in values.get("clock_source", [])} | set(values.get("unloaded_input", []))
    gaps, spares = unconstrained(out, exempt)
    report.add(f"constrained/{label}", not gaps,
               ("; ".join(f"{kind}: {len(names)} ({names[0]})" for kind, names in gaps.items())
                if gaps else "every endpoint timed, every register clocked by one clock")
               + (f"; {plural(spares, 'spare flop')} with a tied clock left out" if spares else ""))


def parse_arguments(description, modes_default):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--timer", required=True, help="timer command line; the Tcl script is added at its end")
    parser.add_argument("--top-run", default="build/signoff/ickworth_mc", help="sign-off run folder of the top")
    parser.add_argument("--block-run", default="build/signoff/mc_lane", help="sign-off run folder of the block")
    parser.add_argument("--top", default="ickworth_mc")
    parser.add_argument("--block", default="mc_lane")
    parser.add_argument("--sdc", action="append", default=[], help="constraints of the top (default its own)")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True,
                        help="a corner and its Liberty files, space separated")
    parser.add_argument("--mode", action="append", help=f"modes (default {' '.join(modes_default)})")
    parser.add_argument("--out", required=True, help="folder for the sessions' reports")
    parser.add_argument("--pending", help="pending list")
    parser.add_argument("--port", action="append", default=[], help="ports whose registers are port registers")
    parser.add_argument("--forwarded", default="", help="the forwarded clock's output port")
    args = parser.parse_args()
    args.sdc = args.sdc or [f"constraints/{args.top}.sdc"]
    args.mode = args.mode or modes_default
    return args


def main():
    args = parse_arguments("Flat timing of the top with its hardened blocks", ["func", "shift"])
    missing = missing_inputs(args)
    if missing:
        print(f"flat_timing: not available yet: {missing[0]}")
        return 1
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"flat_timing: cannot read {args.pending}: {error.strerror}")
        return 1

    report = Report("flat_timing")
    try:
        instances = check_netlists(args)
    except InputError as error:
        report.add("inputs", False, str(error))
        return report.print(f"Flat timing of {args.top}", pending)
    report.notes.append(f"{args.block} instances: {' '.join(instances)}")
    for mode in args.mode:
        for corner, libs in args.corner:
            label = f"{mode}/{corner}"
            out = Path(args.out) / mode / corner
            try:
                values = run_session(args, instances, mode, corner, libs, out)
                judge(report, values, label, out)
            except InputError as error:
                report.add(f"run/{label}", False, str(error))
    return report.print(f"Flat timing of {args.top} with {args.block} from {args.top_run} and {args.block_run}",
                        pending)


if __name__ == "__main__":
    sys.exit(main())
