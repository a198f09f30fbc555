#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def header_span(text, top):
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"eqcheck_job: no module {top} in the netlist")
    return match


# An output that the reference lacks becomes an inner wire, so that whatever
# else reads its net stays connected.
def remove_output(text, top, port):
    match = header_span(text, top)
    names = [name.strip() for name in match.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"eqcheck_job: {top} has no port {port}")
    header = ",\n    ".join(name for name in names if name != port)
    text = text[:match.start(1)] + header + text[match.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", text, count=1)
    if count != 1:
        raise SystemExit(f"eqcheck_job: {port} is not an output of {top}")
    return text


def swap_cell(text, instance, cell):
    pattern = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s*\()", re.M)
    found = [match for match in pattern.finditer(text) if match.group(4) == instance]
    if len(found) != 1:
        raise SystemExit(f"eqcheck_job: instance {instance} found {len(found)} times")
    match = found[0]
    print(f"eqcheck_job: {instance} changed from {match.group(2)} to {cell}")
    return text[:match.start(2)] + cell + text[match.end(2):]


# A clock from a black box's output pin is made a top input on every side,
# because the checker takes clocks at top inputs alone. Nothing is lost, since
# a box output is free in the check anyway.
def box_clock_port(clock):
    return clock.replace("/", "_")


def cut_box_output(text, top, clock):
    instance, pin = clock.split("/")
    port = box_clock_port(clock)
    if re.search(r"\b" + re.escape(port) + r"\b", text):
        raise SystemExit(f"eqcheck_job: {port} is already a name in {top}")
    start = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"eqcheck_job: no instance {instance} in {top}")
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]+)\)")
    found = connection.search(text, start.end(), text.index(");", start.end()))
    if not found:
        raise SystemExit(f"eqcheck_job: {instance} has no pin {pin} connected")
    net = found.group(1).strip()
    text = text[:found.start(1)] + text[found.end(1):]

    match = header_span(text, top)
    text = text[:match.start(1)] + f"{port}, " + text[match.start(1):]
    match = header_span(text, top)
    end = text.index("\nendmodule", match.end())
    return text[:match.end()] + f"\n  input {port};" + text[match.end():end] + \
        f"\n  assign {net} = {port};" + text[end:]


# A black box's input that scan rewires (a lane's scan_in, which the lane
# reads only while scan_en is high) is left open on every side.
def cut_box_input(text, top, pin_path):
    instance, pin = pin_path.split("/")
    start = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"eqcheck_job: no instance {instance} in {top}")
    end = text.index(");", start.end())
    found = re.compile(r"\." + re.escape(pin) + r"\s*\(").search(text, start.end(), end)
    if not found:
        raise SystemExit(f"eqcheck_job: {instance} has no pin {pin} connected")
    depth = 1
    position = found.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return text[:found.end()] + text[position - 1:]


def needed_keys(hints):
    """Keys that the synthesis run's hints name as needed by the job, such as
    clock_gates: as_enables after clock gating."""
    keys = []
    for line in hints.read_text().splitlines():
        found = re.match(r"#\s*the job needs\s+(\w+):\s*(.+?)\s*$", line)
        if found:
            keys.append(f"{found.group(1)}: {found.group(2)}")
    return keys


def job_text(options, netlist_name, extra=()):
    lines = [
        "input_paths:",
        f"  - {listed(['in/ref.v', 'in/ref.v.boxes'])}",
        f"  - {listed(['in/' + netlist_name, 'in/ref.v.boxes'])}",
        f"verilog_design1_top: {quoted(options.top)}",
        f"verilog_design2_top: {quoted(options.top)}",
        f"liberty_files: {listed(str(pathlib.Path(lib).resolve()) for lib in options.liberty)}",
        "mode: replace",
        f"golden_x: {options.golden_x}",
        "coarse_cells: true",
        f"clock: {listed(box_clock_port(clock) for clock in options.clock)}",
    ]
    if len(options.clock) > 1:
        lines.append("control_rule: off")
    if options.constant:
        pairs = ", ".join(f"{quoted(name)}: {value}" for name, value in (item.split("=") for item in options.constant))
        lines.append(f"constants: {{{pairs}}}")
    lines += list(extra)
    lines += [
        f"hints: {listed(['in/stages'])}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Lays out the inputs and the job file of one equivalence check.")
    parser.add_argument("--work", required=True, help="working folder; the inputs go into its in/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="inner stages of the synthesis run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--reference", help="the reference from gatesyn ref, with its .boxes beside it")
    parser.add_argument("--clock", action="append", default=[], help="a top input, or INSTANCE/PIN of a black box")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--remove-port", action="append", default=[], help="an output that the reference lacks")
    parser.add_argument("--cut-box-input", action="append", default=[],
                        help="INSTANCE/PIN of a black box left open on both sides")
    parser.add_argument("--swap", help="INSTANCE=CELL, a deliberate fault in the copy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    options = parser.parse_args()

    if not options.clock:
        raise SystemExit("eqcheck_job: name every clock")
    box_clocks = [clock for clock in options.clock if "/" in clock]
    if box_clocks and not options.reference:
        raise SystemExit("eqcheck_job: a clock at a box pin needs --reference")
    for item in options.constant:
        if not re.fullmatch(r"[^=]+=[01]", item):
            raise SystemExit(f"eqcheck_job: bad constant {item}")

    # The checker refuses a path through a symbolic link and inputs in its own
    # folder, so it gets the real path and its inputs one folder below.
    work = pathlib.Path(options.work).resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    for old in ("job.yaml", "report.json", "eqcheck.log"):
        (work / old).unlink(missing_ok=True)
    inputs.mkdir(parents=True)

    # NETLIST COPY
    netlist = pathlib.Path(options.netlist)
    text = netlist.read_text()
    for port in options.remove_port:
        text = remove_output(text, options.top, port)
    for clock in box_clocks:
        text = cut_box_output(text, options.top, clock)
    for pin in options.cut_box_input:
        text = cut_box_input(text, options.top, pin)
    if options.swap:
        instance, cell = options.swap.rsplit("=", 1)
        text = swap_cell(text, instance, cell)
    (inputs / netlist.name).write_text(text)

    # HINTS
    stages = pathlib.Path(options.stages)
    if not (stages / "hints.lec").is_file():
        raise SystemExit(f"eqcheck_job: no stages in {stages}")
    shutil.copytree(stages, inputs / "stages")

    # REFERENCE
    # The stages name the black boxes too, so each gets their ports.
    if options.reference:
        reference = pathlib.Path(options.reference)
        text = reference.read_text()
        for clock in box_clocks:
            text = cut_box_output(text, options.top, clock)
        for pin in options.cut_box_input:
            text = cut_box_input(text, options.top, pin)
        (inputs / "ref.v").write_text(text)
        boxes = pathlib.Path(str(reference) + ".boxes").read_text()
        (inputs / "ref.v.boxes").write_text(boxes)
        for stage in sorted((inputs / "stages").glob("*.v")):
            text = stage.read_text()
            for clock in box_clocks:
                text = cut_box_output(text, options.top, clock)
            for pin in options.cut_box_input:
                if re.search(r"^\s*\S+\s+" + re.escape(pin.split("/")[0]) + r"\s*\(", text, re.M):
                    text = cut_box_input(text, options.top, pin)
            stage.write_text(text + boxes)

    (work / "job.yaml").write_text(job_text(options, netlist.name, needed_keys(inputs / "stages" / "hints.lec")))
    print(f"eqcheck_job: {work / 'job.yaml'}")


if __name__ == "__main__":
    sys.exit(main())
