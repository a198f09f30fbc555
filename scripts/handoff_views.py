#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$')


class ViewError(Exception):
    pass


def write(path, text):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    partial.write_text(text)
    partial.replace(path)


def strip_leading_comments(text, opening):
    """The text less the comment lines that stand before its first statement."""
    lines = text.splitlines(keepends=True)
    while lines and (lines[0].startswith(opening) or not lines[0].strip()):
        lines.pop(0)
    if not lines:
        raise ViewError("the file holds nothing but comments")
    return "".join(lines)


# HEADER
# LEF and SDC: the writer's own first lines give way to ours.

def header(args):
    text = strip_leading_comments(Path(args.raw).read_text(), "#")
    if "generated-by:" in text:
        raise ViewError(f"{args.raw} names its writer past its first lines")
    lines = [f"# {line}" for line in args.text]
    write(args.out, "\n".join(lines) + "\n" + text)


# PERTURBED MODEL
# Every delay, check and capacitance of a macro's model grows by the factor,
# so that the figures that rest on the model show up as differences.

def perturb(args):
    text = Path(args.liberty).read_text()
    scale = args.scale

    def values(match):
        numbers = [f"{float(number) * scale:.6g}" for number in match[2].split(",")]
        return f'{match[1]}"{",".join(numbers)}"'

    text, tables = re.subn(r'(values\s*\(\s*)"([-0-9.eE+, ]+)"', values, text)
    text, loads = re.subn(r"(\bcapacitance\s*:\s*)([-0-9.eE+]+)",
                          lambda match: f"{match[1]}{float(match[2]) * scale:.6g}", text)
    if not tables and not loads:
        raise ViewError(f"{args.liberty} holds no table and no capacitance to change")
    write(args.out, text)


# LIBERTY

def liberty_pins(text, path):
    """{pin: (first line, last line)} of the pin groups, bus members included."""
    lines = text.splitlines()
    pins = {}
    open_groups = []
    depth = 0
    for number, line in enumerate(lines):
        match = LIBERTY_PIN.match(line)
        if match:
            open_groups.append((match[1], number, depth))
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise ViewError(f"{path}:{number + 1}: a brace closes more groups than are open")
        while open_groups and depth <= open_groups[-1][2]:
            name, first, _ = open_groups.pop()
            if name in pins:
                raise ViewError(f"{path}: pin {name} stands twice")
            pins[name] = (first, number)
    if depth or open_groups:
        raise ViewError(f"{path}: the file ends inside a group")
    if not pins:
        raise ViewError(f"{path}: no pin group found")
    return lines, pins


def estimated_pins(raw, perturbed):
    """Pins whose groups differ once the macro's model is perturbed."""
    raw_lines, raw_pins = liberty_pins(raw, "model")
    other_lines, other_pins = liberty_pins(perturbed, "perturbed model")
    if raw_pins.keys() != other_pins.keys():
        raise ViewError("the perturbed model has other pins")
    changed = []
    for name, (first, last) in raw_pins.items():
        other_first, other_last = other_pins[name]
        if raw_lines[first:last + 1] != other_lines[other_first:other_last + 1]:
            changed.append(name)
    outside_raw = [line for number, line in enumerate(raw_lines)
                   if not any(first <= number <= last for first, last in raw_pins.values())]
    outside_other = [line for number, line in enumerate(other_lines)
                     if not any(first <= number <= last for first, last in other_pins.values())]
    if outside_raw != outside_other:
        raise ViewError("the perturbed model differs outside the pin groups, so its figures can't be traced to pins")
    return changed


def read_written_sdc(path):
    """Clocks, forwarded clock ports and port delays from a written SDC."""
    text = Path(path).read_text().replace("\\\n", " ")
    clocks = {}
    forwarded = {}
    delays = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([0-9.]+)(?: -waveform \{0\.0+ [0-9.]+\})? "
                                 r"\[get_(pins|ports) \{([^}]+)\}\]", line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            clocks[match[1]] = {"period": float(match[2]), "internal": match[3] == "pins", "source": match[4]}
        elif words[0] == "create_generated_clock":
            match = re.fullmatch(r"create_generated_clock -name (\S+) -source \[get_(?:pins|ports) \{[^}]+\}\] "
                                 r"-master_clock \[get_clocks \{([^}]+)\}\] -divide_by 1 \[get_(pins|ports) \{([^}]+)\}\]",
                                 line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            if match[3] == "ports":
                forwarded.setdefault(match[2], []).append(match[4])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^}]+)\}\] -(min|max) "
                                 r"-add_delay(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}]+)\}\]",
                                 line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            way, value, clock, side, port = match.groups()
            key = (port, way, clock)
            delays.setdefault(key, {})
            if side in delays[key]:
                raise ViewError(f"{path}:{number}: a second {side} delay on {port}")
            delays[key][side] = float(value)
    return clocks, forwarded, delays


def figure(value):
    return f"{value:.4f}".rstrip("0").rstrip(".") if value else "0"


def scalar(name, value, indent):
    return [f"{indent}{name}(scalar) {{", f'{indent}  values("{figure(value)}");', f"{indent}}}"]


def budget_groups(way, budget, period, reference, slews):
    """Timing groups that the port budgets give, against the forwarded clock."""
    indent = "      "
    inner = indent + "  "
    if way == "input":
        groups = []
        for kind, value in (("setup_rising", period - budget["max"]), ("hold_rising", budget["min"])):
            groups += [f"{indent}timing() {{", f'{inner}related_pin : "{reference}";', f"{inner}timing_type : {kind};"]
            groups += scalar("rise_constraint", value, inner) + scalar("fall_constraint", value, inner)
            groups.append(f"{indent}}}")
        return groups
    groups = []
    for early, value in ((False, period - budget["max"]), (True, -budget["min"])):
        groups += [f"{indent}timing() {{", f'{inner}related_pin : "{reference}";', f"{inner}timing_type : rising_edge;"]
        if early:
            groups.append(f"{inner}sdf_cond : \"1'b1\";")
        groups += scalar("cell_rise", value, inner) + scalar("cell_fall", value, inner)
        groups += scalar("rise_transition", slews[0], inner) + scalar("fall_transition", slews[1], inner)
        groups.append(f"{indent}}}")
    return groups


def read_slews(path):
    slews = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 3:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
        try:
            slews[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
    return slews


def liberty(args):
    raw = Path(args.raw).read_text()
    body = strip_leading_comments(raw, "/*")
    if not body.startswith("library"):
        raise ViewError(f"{args.raw}: no library group after the first comments")
    if "generated-by:" in body:
        raise ViewError(f"{args.raw} names its writer past its first lines")
    lines, pins = liberty_pins(body, args.raw)
    notes = [f"Generated by make handoff from the routed {args.design} database with extracted parasitics, "
             f"at the {args.corner} corner. make handoff-views copies it into views/."]

    # BUDGETS
    # A clock that starts inside the level has no pin in the model, so the
    # ports timed against it get the arcs that their budgets give, against
    # the port that forwards that clock.
    clocks, forwarded, delays = read_written_sdc(args.sdc)
    slews = read_slews(args.outputs)
    additions = {}
    budgeted = {}
    for (port, way, clock), budget in sorted(delays.items()):
        if clock not in clocks:
            raise ViewError(f"{args.sdc}: {port} is timed against {clock}, which the file does not create")
        if not clocks[clock]["internal"]:
            continue
        if set(budget) != {"min", "max"}:
            raise ViewError(f"{args.sdc}: {port} has only a {' '.join(budget)} delay against {clock}")
        if len(forwarded.get(clock, [])) != 1:
            raise ViewError(f"{args.sdc}: {clock} starts inside {args.design} and no single port forwards it, "
                            f"so {port} can't be given its budget")
        reference = forwarded[clock][0]
        if port not in pins:
            raise ViewError(f"{args.raw}: the model has no pin {port}")
        if way == "output" and port not in slews:
            raise ViewError(f"{args.outputs}: no slew for {port}")
        additions.setdefault(port, []).extend(
            budget_groups(way, budget, clocks[clock]["period"], reference, slews.get(port)))
        budgeted.setdefault((clock, reference), set()).add(port)
    for (clock, reference), ports in sorted(budgeted.items()):
        prefixes = sorted({port.split("_")[0] + "_*" if "_" in port else port.split("[")[0] for port in ports})
        notes.append(f"The {len(ports)} ports timed against {clock}, which starts inside the block, carry their "
                     f"port budgets as checks and arcs against {reference}, which forwards that clock "
                     f"({', '.join(prefixes)}). Setup is the period less the input budget, and hold the minimum "
                     f"input delay. Clock to output is the period less the output budget, and at least the negated "
                     f"minimum output delay. OpenSTA warns of each of these groups, since {reference} is an output, "
                     f"and times them.")

    # ESTIMATES
    estimates = []
    if args.perturbed:
        perturbed_body = strip_leading_comments(Path(args.perturbed).read_text(), "/*")
        estimates = estimated_pins(body, perturbed_body)
        if estimates:
            notes.append(f"Estimates: the figures of {', '.join(estimates)} rest on the abstract timing model "
                         f"{Path(args.estimate_model).name} and are marked in their pin groups.")

    output = []
    ends = {last: name for name, (first, last) in pins.items()}
    starts = {first: name for name, (first, last) in pins.items()}
    for number, line in enumerate(lines):
        if number in ends:
            output += additions.get(ends[number], [])
        output.append(line)
        if number in starts and starts[number] in estimates:
            output.append(f"      /* estimate: rests on the abstract timing model {Path(args.estimate_model).name} */")
    head = [f"/* {note} */" for note in notes]
    write(args.out, "\n".join(head + output) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views from the layout tool's raw ones")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("header", help="a LEF or SDC with our own first lines")
    command.add_argument("--raw", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--text", action="append", required=True, help="a comment line")
    command.set_defaults(run=header)

    command = commands.add_parser("perturb", help="a macro's Liberty with every figure scaled")
    command.add_argument("--liberty", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--scale", type=float, default=1.5)
    command.set_defaults(run=perturb)

    command = commands.add_parser("liberty", help="the hand-off Liberty of one corner")
    command.add_argument("--raw", required=True, help="the timing model as written")
    command.add_argument("--sdc", required=True, help="the constraints as the model's session wrote them")
    command.add_argument("--outputs", required=True, help="output slews, a port a line")
    command.add_argument("--design", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--perturbed", help="the model written with the perturbed macro model")
    command.add_argument("--estimate-model", help="the macro model whose figures are estimates")
    command.add_argument("--out", required=True)
    command.set_defaults(run=liberty)

    args = parser.parse_args()
    if getattr(args, "perturbed", None) and not args.estimate_model:
        parser.error("--perturbed needs --estimate-model")
    try:
        args.run(args)
    except (ViewError, OSError) as error:
        print(f"handoff_views {args.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
