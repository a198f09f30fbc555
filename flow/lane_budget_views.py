#!/usr/bin/env python3
"""Write the lane's budget timing view for the top's flow from its own view."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from lane_budget import InputError, read_budgets  # noqa: E402

SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def read_latency(path):
    text = Path(path).read_text()
    late = re.search(r"^mean ([0-9.]+)$", text, re.M)
    early = re.search(r"^early mean ([0-9.]+)$", text, re.M)
    if not late or not early:
        raise InputError(f"{path} lacks the mean or the early mean")
    return float(late.group(1)), float(early.group(1))


def arc_value(budget, timing_type, args, late, early):
    """The arc that puts the lane's budget at its pin, counted from the clk pin."""
    if budget.direction == "input" and timing_type in SETUP_TYPES:
        return args.period - args.setup_uncertainty - late - budget.max
    if budget.direction == "input" and timing_type in HOLD_TYPES:
        return early + budget.min - args.hold_uncertainty
    if budget.direction == "output" and timing_type == "rising_edge":
        if args.side == "late":
            return late + args.period - args.setup_uncertainty - budget.max
        return early + args.hold_uncertainty - budget.min
    return None


def rewrite(lines, budgets, args, late, early):
    out = []
    pin = direction = timing_type = None
    replaced = 0
    skip_depth = None
    depth = 0
    for line in lines:
        opens, closes = line.count("{"), line.count("}")
        if skip_depth is not None:
            depth += opens - closes
            if depth < skip_depth:
                skip_depth = None
            continue
        stripped = line.strip()
        if match := re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped):
            pin, direction, timing_type = match.group(1), None, None
        elif match := re.match(r"direction\s*:\s*(\w+)", stripped):
            direction = match.group(1)
        elif stripped.startswith("timing()"):
            timing_type = None
        elif match := re.match(r"timing_type\s*:\s*(\w+)", stripped):
            timing_type = match.group(1)
        elif (match := re.match(r"(\w+)\s*\(\s*\w+\s*\)\s*\{", stripped)) and match.group(1) in TABLES \
                and pin and pin != "clk" and direction in ("input", "output"):
            found = [b for b in budgets if b.direction == direction and b.matches(pin)]
            if len(found) != 1:
                raise InputError(f"pin {pin} ({direction}) has {len(found)} budgets")
            value = arc_value(found[0], timing_type, args, late, early)
            if value is not None:
                indent = line[:len(line) - len(line.lstrip())]
                out.append(f"{indent}{match.group(1)}(scalar) {{\n")
                out.append(f'{indent}  values("{value:.4f}");\n')
                out.append(f"{indent}}}\n")
                replaced += 1
                if opens > closes:
                    skip_depth = depth + 1
                    depth += opens - closes
                continue
        depth += opens - closes
        out.append(line)
    return out, replaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the lane's own timing view at one corner")
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--latency", required=True, help="the lane's mean clock latency at that corner")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--side", choices=("late", "early"), required=True,
                        help="which budget the output arcs give: late for setup, early for hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        budgets = read_budgets(args.budgets)
        late, early = read_latency(args.latency)
        lines = Path(args.lib).read_text().splitlines(keepends=True)
        out, replaced = rewrite(lines, budgets, args, late, early)
    except (InputError, OSError) as error:
        sys.exit(f"lane budget views: {error}")
    if not replaced:
        sys.exit(f"lane budget views: no arc of {args.lib} was replaced")
    text = "".join(out)
    header = f"/* Budget view written by flow/lane_budget_views.py from {Path(args.lib).name} */\n"
    Path(args.out).write_text(header + text)
    print(f"lane budget views: {replaced} tables in {args.out}")


if __name__ == "__main__":
    main()
