#!/usr/bin/env python3
import math
import sys
from pathlib import Path

from flat_timing import (InputError, Report, check_netlists, missing_inputs, parse_arguments, plural,
                         read_pending, run_session)

# TARGETS
CLOCK = "core_clk"
SOURCE = "u_pll/CLKOUT"
INSERTION_MAX = 5.1  # ns from the PLL pin to any flop or SRAM clock pin
SKEW_MAX = 0.7
FORWARDED_MAX = 0.3  # ns between clk_out and the port registers' mean


def read_sinks(path):
    """Rows of sinks.tsv by kind; times in ns, the arrival midway between early and late."""
    if not path.is_file():
        raise InputError(f"the session wrote no {path.name}")
    rows = {"sink": [], "macro": [], "block_pin": [], "forwarded": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "macro" and len(fields) == 4 and fields[3].isdigit():
            rows["macro"].append({"name": fields[1], "master": fields[2], "clock_pins": int(fields[3])})
            continue
        if fields[0] not in rows or len(fields) != 7:
            raise InputError(f"{path.name} line {number} is unreadable: {line[:60]!r}")
        try:
            early, late = float(fields[4]), float(fields[5])
        except ValueError:
            early = late = math.inf
        if not (math.isfinite(early) and math.isfinite(late)):
            raise InputError(f"{path.name} line {number} has no arrival: {line[:80]!r}")
        rows[fields[0]].append({"pin": fields[1], "master": fields[2], "early": early, "late": late,
                                "middle": (early + late) / 2, "port": fields[6] == "1"})
    return rows


def level_of(pin, instances):
    for instance in instances:
        if pin.startswith(instance + "/"):
            return instance
    return "top"


def judge(report, values, rows, corner, instances):
    sources = [line.split()[1] for line in values.get("clock_source", []) if line.split()[0] == CLOCK]
    report.add(f"source/{corner}", sources == [SOURCE],
               f"{CLOCK} starts at {', '.join(sources) or 'no pin'}" + ("" if sources == [SOURCE] else f", not {SOURCE}"))

    sinks = rows["sink"]
    by_level = {level: [] for level in ["top", *instances]}
    for sink in sinks:
        by_level[level_of(sink["pin"], instances)].append(sink)
    owner = SOURCE.split("/")[0]
    macros = [macro for macro in rows["macro"] if macro["name"] != owner]
    reached = {}
    for sink in sinks:
        cell = sink["pin"].rsplit("/", 1)[0]
        reached[cell] = reached.get(cell, 0) + 1
    unclocked = [f"{macro['name']} ({reached.get(macro['name'], 0)} of {macro['clock_pins']})" for macro in macros
                 if not macro["clock_pins"] or reached.get(macro["name"], 0) != macro["clock_pins"]]
    bare = [level for level, found in by_level.items() if not found]
    macro_pins = sum(reached.get(macro["name"], 0) for macro in macros)
    problems = [f"{level} has no sink" for level in bare]
    problems += [f"macro clock pins without {CLOCK}: {name}" for name in unclocked]
    counts = ", ".join(f"{level} {len(found)}" for level, found in by_level.items())
    report.add(f"sinks/{corner}", bool(sinks) and not problems,
               "; ".join(problems[:3]) if problems else
               f"{len(sinks)} clock pins ({counts}), of them {macro_pins} on {len(macros)} macros")
    if not sinks:
        return

    latest = max(sinks, key=lambda sink: sink["late"])
    earliest = min(sinks, key=lambda sink: sink["early"])
    report.add(f"insertion/{corner}", latest["late"] <= INSERTION_MAX,
               f"latest {latest['late']:.3f} ns at {latest['pin']} (at most {INSERTION_MAX:g}), "
               f"earliest {earliest['early']:.3f} ns at {earliest['pin']}")

    high = max(sinks, key=lambda sink: sink["middle"])
    low = min(sinks, key=lambda sink: sink["middle"])
    skew = high["middle"] - low["middle"]
    report.add(f"skew/{corner}", skew <= SKEW_MAX,
               f"{skew:.3f} ns (at most {SKEW_MAX:g}), from {low['middle']:.3f} ns at {low['pin']} "
               f"to {high['middle']:.3f} ns at {high['pin']}")

    ports = [sink for sink in sinks if sink["port"]]
    forwarded = rows["forwarded"]
    if not ports or len(forwarded) != 1:
        report.add(f"clk_out/{corner}", False,
                   f"{plural(len(ports), 'port register')} and {plural(len(forwarded), 'forwarded clock port')} found")
    else:
        mean = sum(sink["middle"] for sink in ports) / len(ports)
        offset = forwarded[0]["middle"] - mean
        report.add(f"clk_out/{corner}", abs(offset) <= FORWARDED_MAX,
                   f"{forwarded[0]['pin']} at {forwarded[0]['middle']:.3f} ns, {offset:+.3f} ns from the mean of "
                   f"{plural(len(ports), 'port register')} at {mean:.3f} ns (within {FORWARDED_MAX:g})")

    for level, found in by_level.items():
        if not found:
            continue
        pins = [pin for pin in rows["block_pin"] if pin["pin"].startswith(level + "/")]
        entry = f", clock pin at {pins[0]['middle']:.3f} ns" if pins else ""
        report.notes.append(f"{corner} {level}: {len(found)} sinks at {min(s['middle'] for s in found):.3f} to "
                            f"{max(s['middle'] for s in found):.3f} ns{entry}")


def main():
    args = parse_arguments("Clock insertion, skew and forwarded clock across both levels", ["func"])
    missing = missing_inputs(args)
    if missing:
        print(f"clock_check: not available yet: {missing[0]}")
        return 1
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"clock_check: cannot read {args.pending}: {error.strerror}")
        return 1
    if not args.port or not args.forwarded:
        print("clock_check: name the port registers' ports (--port) and the forwarded clock (--forwarded)")
        return 1

    report = Report("clock_check")
    try:
        instances = check_netlists(args)
    except InputError as error:
        report.add("inputs", False, str(error))
        return report.print(f"Clock check of {args.top}", pending)
    for mode in args.mode:
        for corner, libs in args.corner:
            out = Path(args.out) / mode / corner
            try:
                values = run_session(args, instances, mode, corner, libs, out, clock=CLOCK)
                judge(report, values, read_sinks(out / "sinks.tsv"), corner, instances)
            except InputError as error:
                report.add(f"run/{corner}", False, str(error))
    return report.print(f"Clock check of {CLOCK} from {SOURCE} across {args.top} and {args.block}", pending)


if __name__ == "__main__":
    sys.exit(main())
