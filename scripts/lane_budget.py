#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

from flat_timing import InputError, plural, read_pending

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "lane_budget.tcl"
TIMEOUT = 3600  # seconds a session
PREFIX = "lane_budget"


# BUDGETS
# The table is Tcl, read by the lane's constraints, so a Tcl interpreter
# reads it here too.

@dataclass
class Budget:
    interface: str
    direction: str
    max: float
    min: float
    patterns: list

    def matches(self, pin):
        return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), pin) for pattern in self.patterns)


def read_budgets(path):
    try:
        import tkinter
        interpreter = tkinter.Tcl()
    except (ImportError, RuntimeError) as error:
        raise InputError(f"no Tcl interpreter to read {path}: {error}")
    script = """
        set rows {}
        foreach interface $lane_budget::interfaces {
          dict for {direction budget} [set lane_budget::$interface] {
            lappend rows [list $interface $direction [dict get $budget max] [dict get $budget min] [dict get $budget ports]]
          }
        }
        set rows
    """
    try:
        interpreter.eval(f"source {{{Path(path).resolve()}}}")
        rows = interpreter.splitlist(interpreter.eval(script))
    except tkinter.TclError as error:
        raise InputError(f"cannot read {path}: {error}")
    budgets = []
    for row in rows:
        interface, direction, maximum, minimum, ports = interpreter.splitlist(row)
        if direction not in ("input", "output"):
            raise InputError(f"{path}: {interface} has a direction '{direction}'")
        try:
            budget = Budget(interface, direction, float(maximum), float(minimum), list(interpreter.splitlist(ports)))
        except ValueError:
            raise InputError(f"{path}: {interface} {direction} reads max '{maximum}', min '{minimum}'")
        if budget.min > budget.max or not budget.patterns:
            raise InputError(f"{path}: {interface} {direction} has min over max or no ports")
        budgets.append(budget)
    if not budgets:
        raise InputError(f"{path} holds no budget")
    return budgets


# LANE PINS

def lane_pins(lef, macro, clock_pin):
    """{pin: direction} of the macro's signal pins, less its clock."""
    pins = {}
    inside = None
    name = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            inside = words[1] == macro
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif inside and name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif inside and name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1].rstrip(";")
        elif inside and words[:1] == ["END"] and words[1:2] == [macro]:
            break
    if not pins:
        raise InputError(f"{lef} has no pins of {macro}")
    return {name: pin["direction"] for name, pin in pins.items()
            if pin["use"] not in ("POWER", "GROUND") and name != clock_pin}


def lane_instances(def_file, macro):
    """Names of the macro's instances in the DEF's COMPONENTS section."""
    names = []
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
        for line in stream:
            if line.startswith("END COMPONENTS"):
                return names
            found = re.match(rf"\s*-\s+(\S+)\s+{re.escape(macro)}\s", line)
            if found:
                names.append(found[1].replace("\\", ""))
    raise InputError(f"{def_file} has no complete COMPONENTS section")


# SESSION FIGURES

@dataclass
class Session:
    label: str
    clock: str = ""
    pins: dict = field(default_factory=dict)  # (instance, pin): (direction, max, min, domains)
    lanes: dict = field(default_factory=dict)
    errors: list = field(default_factory=list)


NUMBER = r"-?\d+(?:\.\d+)?"
FIGURE = rf"{NUMBER}|unconstrained"
LINES = {
    "mode": re.compile(r"mode (\S+)"),
    "corner": re.compile(r"corner (\S+)"),
    "clock": re.compile(r"clock (\S+)"),
    "period": re.compile(rf"period ({NUMBER})"),
    "uncertainty": re.compile(rf"uncertainty ({NUMBER}) ({NUMBER})"),
    "latency": re.compile(rf"latency ({NUMBER}) ({NUMBER})"),
    "lane": re.compile(rf"lane (\S+) clk ({NUMBER}) ({NUMBER}) mean ({NUMBER}) ({NUMBER})"),
    "pin": re.compile(rf"pin (\S+) (\S+) (input|output) max ({FIGURE}) min ({FIGURE}) domains (\S+)"),
    "end": re.compile(r"end"),
}


def figure(text):
    return None if text == "unconstrained" else float(text)


def read_figures(path, mode, corner):
    """A session's figures.txt. Every line must be known, and the file must end with 'end'."""
    session = Session(f"{mode}/{corner}")
    if not Path(path).is_file():
        raise InputError(f"the session wrote no {Path(path).name}")
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if ended:
            raise InputError(f"{path} line {number} follows 'end'")
        kind = line.split()[0]
        found = LINES[kind].fullmatch(line.strip()) if kind in LINES else None
        if not found:
            raise InputError(f"cannot read {path} line {number}: '{line.strip()}'")
        if kind == "mode" and found[1] != mode or kind == "corner" and found[1] != corner:
            raise InputError(f"{path} is of {kind} {found[1]}, not {mode if kind == 'mode' else corner}")
        if kind == "clock":
            session.clock = found[1]
        elif kind == "lane":
            session.lanes[found[1]] = [float(value) for value in found.groups()[1:]]
        elif kind == "pin":
            key = (found[1], found[2])
            if key in session.pins:
                raise InputError(f"{path} line {number}: {found[1]}/{found[2]} stands twice")
            domains = [] if found[6] == "none" else found[6].split(",")
            session.pins[key] = (found[3], figure(found[4]), figure(found[5]), domains)
        elif kind == "end":
            ended = True
    if not ended:
        raise InputError(f"{path} stops before its end")
    if not session.clock:
        raise InputError(f"{path} names no clock")
    return session


# COMPARISON

@dataclass
class Row:
    key: str
    budget: Budget
    worst: dict = field(default_factory=dict)  # side: (figure, pin)
    over: set = field(default_factory=set)
    unconstrained: dict = field(default_factory=lambda: {"max": 0, "min": 0})

    def margin(self, side):
        if side not in self.worst:
            return None
        value = self.worst[side][0]
        return self.budget.max - value if side == "max" else value - self.budget.min


def assign_budgets(budgets, pins):
    """{pin: budget} for every lane pin, and the faults of the table against the pins."""
    faults = []
    owner = {}
    for name, direction in sorted(pins.items()):
        found = [budget for budget in budgets if budget.direction == direction and budget.matches(name)]
        if not found:
            faults.append(f"{direction} {name} has no budget")
        elif len(found) > 1:
            faults.append(f"{direction} {name} has budgets in {' and '.join(budget.interface for budget in found)}")
        else:
            owner[name] = found[0]
    for budget in budgets:
        if not any(budget.matches(name) for name, direction in pins.items() if direction == budget.direction):
            faults.append(f"{budget.interface} {budget.direction} matches no lane pin")
    return owner, faults


def compare(budgets, sessions, pins, instances, pending=None, worst_count=5):
    """Holds every session's figures to the budgets. sessions is {label: Session or error text}.
    Returns the report's lines and the number of failures."""
    pending = dict(pending or {})
    own = {key: reason for key, reason in pending.items() if key.startswith(f"{PREFIX}.")}
    checks = []  # (key, passed, figure)
    owner, faults = assign_budgets(budgets, pins)
    checks.append(("budgets", not faults, faults[0] + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else "")
                   if faults else f"{plural(len(budgets), 'budget')} over {plural(len(pins), 'lane pin')}"))

    rows = {}
    worst_pins = {}  # interface: {pin: (margin, side, figure, label)}
    reached = {}  # (instance, pin): sides with a figure in some session
    for label, session in sessions.items():
        if isinstance(session, str):
            checks.append((f"run/{label}", False, session))
            continue
        problems = []
        for instance in instances:
            for name, direction in sorted(pins.items()):
                if (instance, name) not in session.pins:
                    problems.append(f"no figure for {instance}/{name}")
        for (instance, name), (direction, maximum, minimum, domains) in sorted(session.pins.items()):
            if instance not in instances or name not in pins:
                problems.append(f"{instance}/{name} is no lane pin")
                continue
            if direction != pins[name]:
                problems.append(f"{instance}/{name} is an {direction}, the lane's abstract says {pins[name]}")
                continue
            strangers = [domain for domain in domains if domain != session.clock]
            if strangers:
                problems.append(f"{instance}/{name} takes data of {','.join(strangers)}")
            budget = owner.get(name)
            if budget is None:
                continue
            row = rows.setdefault((budget.interface, budget.direction, label),
                                  Row(f"{budget.interface}/{budget.direction}/{label}", budget))
            for side, value in (("max", maximum), ("min", minimum)):
                if value is None:
                    row.unconstrained[side] += 1
                    continue
                reached.setdefault((instance, name), set()).add(side)
                if side not in row.worst or (value > row.worst[side][0] if side == "max" else value < row.worst[side][0]):
                    row.worst[side] = (value, f"{instance}/{name}")
                margin = budget.max - value if side == "max" else value - budget.min
                if margin < 0:
                    row.over.add(f"{instance}/{name}")
                known = worst_pins.setdefault(budget.interface, {}).get(f"{instance}/{name}")
                if known is None or margin < known[0]:
                    worst_pins[budget.interface][f"{instance}/{name}"] = (margin, side, value, label)
        checks.append((f"pins/{label}", not problems,
                       problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else "") if problems
                       else f"{plural(len(session.pins), 'pin')} of {plural(len(session.lanes), 'lane')} on {session.clock}"))

    # TABLE
    lines = []
    failed = 0

    def judge(key, passed):
        nonlocal failed
        if passed:
            return "PASS"
        if f"{PREFIX}.{key}" in own:
            own.pop(f"{PREFIX}.{key}")
            return "FAIL pending"
        failed += 1
        return "FAIL"

    def shown(value, digits=3):
        return "-" if value is None else f"{value:.{digits}f}"

    header = (f"  {'direction/session':22} {'worst max':>9} {'budget':>6} {'margin':>7} {'pin':26} "
              f"{'worst min':>9} {'budget':>6} {'margin':>7} {'pin':26} {'over':>4}  result")
    for interface in dict.fromkeys(budget.interface for budget in budgets):
        lines.append(f"{interface}: " + ", ".join(f"{budget.direction} max {budget.max:.2f} min {budget.min:.2f} ns"
                                                  for budget in budgets if budget.interface == interface))
        lines.append(header)
        order = list(sessions)
        for (name, direction, label), row in sorted(rows.items(), key=lambda item: (item[0][1], order.index(item[0][2]))):
            if name != interface:
                continue
            key = f"{direction}/{label}"
            cells = []
            for side in ("max", "min"):
                limit = row.budget.max if side == "max" else row.budget.min
                value, pin = row.worst.get(side, (None, "unconstrained"))
                cells.append(f"{shown(value):>9} {limit:6.3f} {shown(row.margin(side)):>7} {pin:26}")
            result = judge(row.key, not row.over)
            if not row.worst:
                result += ", unconstrained"
            lines.append(f"  {key:22} {cells[0]} {cells[1]} {len(row.over):4d}  {result}")
        ranked = sorted(worst_pins.get(interface, {}).items(), key=lambda item: (item[1][0], item[0]))[:worst_count]
        if ranked:
            lines.append("  worst pins: " + "; ".join(f"{pin} {value:.3f} {side} ({label}, margin {margin:.3f})"
                                                     for pin, (margin, side, value, label) in ranked))
        lines.append("")

    never = sorted(f"{instance}/{name}" for instance in instances for name in pins
                   if (instance, name) not in reached)
    lines.append(f"{'check':36} {'result':12} figure")
    for key, passed, text in checks:
        lines.append(f"{key:36} {judge(key, passed):12} {text}")
    for key in own:
        lines.append(f"{'pending row':36} {'FAIL':12} {key} is listed, but nothing fails under it")
        failed += 1
    if never:
        lines.append(f"note: no session times {plural(len(never), 'pin')}, such as {never[0]}")
    lines.append(f"failed items: {failed}")
    return lines, failed


# SESSIONS

def run_session(args, mode, corner, libs, out):
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("figures.txt", "constraints.sdc"):
        (out / stale).unlink(missing_ok=True)
    environment = {
        "SIGNOFF_MODE": mode,
        "BUDGET_CORNER": corner,
        "BUDGET_DIR": str(out.resolve()),
        "BUDGET_LIBS": " ".join(str(Path(lib).resolve()) for lib in libs.split()),
        "BUDGET_LAYOUT": str(Path(args.layout).resolve()),
        "BUDGET_SDC": str(Path(args.sdc).resolve()),
        "BUDGET_LATENCY": str(latency_of(args, corner).resolve()),
    }
    command = shlex.split(args.timer) + [str(SCRIPT)]
    started = time.time()
    try:
        with open(out / "session.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT, cwd=ROOT,
                                    env={**os.environ, **environment})
    except subprocess.TimeoutExpired:
        raise InputError(f"the session ran past {TIMEOUT} s; see {out / 'session.log'}")
    except OSError as error:
        raise InputError(f"cannot start '{args.timer}': {error.strerror}")
    if result.returncode != 0:
        tail = [line for line in (out / "session.log").read_text(errors="replace").splitlines() if line.strip()][-1:]
        raise InputError(f"the session exited {result.returncode}: {tail[0] if tail else 'no output'}")
    session = read_figures(out / "figures.txt", mode, corner)
    print(f"{mode}/{corner}: {time.time() - started:.0f} s, {plural(len(session.pins), 'pin')}")
    return session


def latency_of(args, corner):
    return Path(args.latency or args.lane_views) / f"{args.block}_{corner}.latency"


def missing_inputs(args):
    layout = Path(args.layout)
    paths = [layout / "layout.def", layout / "layout.lef", Path(args.sdc), Path(args.budgets),
             Path(args.lane_views) / f"{args.block}.lef"]
    for corner, libs in args.corner:
        paths += [layout / f"{corner}.spef", latency_of(args, corner), *[Path(lib) for lib in libs.split()]]
    return [path for path in paths if not path.is_file()]


def main():
    parser = argparse.ArgumentParser(description="Lane port budgets held against the routed top")
    parser.add_argument("--timer", required=True, help="timer command line; the Tcl script is added at its end")
    parser.add_argument("--layout", default="build/ickworth_mc/reports/final",
                        help="the top's final extraction: layout*.lef, layout.def, CORNER.spef")
    parser.add_argument("--lane-views", default="build/mc_lane/views", help="folder of the lane's abstract")
    parser.add_argument("--latency", help="folder of the lane's BLOCK_CORNER.latency files (default --lane-views)")
    parser.add_argument("--budgets", default="constraints/mc_lane_budgets.tcl")
    parser.add_argument("--sdc", default="constraints/ickworth_mc.sdc", help="the top's constraints")
    parser.add_argument("--block", default="mc_lane")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True,
                        help="a corner and its Liberty files, space separated")
    parser.add_argument("--mode", action="append", help="modes (default func shift)")
    parser.add_argument("--out", required=True, help="file for the table; the sessions write beside it")
    parser.add_argument("--pending", help="pending list")
    parser.add_argument("--worst", type=int, default=5, help="worst pins listed for each interface")
    args = parser.parse_args()
    args.mode = args.mode or ["func", "shift"]

    missing = missing_inputs(args)
    if missing:
        print(f"lane_budget: not available yet: {missing[0]}")
        return 1
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"lane_budget: cannot read {args.pending}: {error.strerror}")
        return 1
    try:
        budgets = read_budgets(args.budgets)
        pins = lane_pins(Path(args.lane_views) / f"{args.block}.lef", args.block, "clk")
        instances = lane_instances(Path(args.layout) / "layout.def", args.block)
        if not instances:
            raise InputError(f"{args.layout}/layout.def holds no {args.block}")
    except InputError as error:
        print(f"lane_budget: {error}")
        return 1

    out = Path(args.out)
    sessions = {}
    for mode in args.mode:
        for corner, libs in args.corner:
            try:
                sessions[f"{mode}/{corner}"] = run_session(args, mode, corner, libs, out.parent / f"{mode}_{corner}")
            except InputError as error:
                sessions[f"{mode}/{corner}"] = str(error)

    lines, failed = compare(budgets, sessions, pins, instances, pending, args.worst)
    title = (f"Lane budgets of {args.block} ({' '.join(instances)}) in {args.layout}, "
             f"{' and '.join(args.mode)} at {' and '.join(corner for corner, _ in args.corner)}")
    text = "\n".join([title, "", *lines]) + "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
