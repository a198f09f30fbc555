#!/usr/bin/env python3
import json
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


# The parts of a sign-off report that the split reads, with the item texts in
# the form that the ir check writes.
def report(level, drops, status="pass", run=True, errors=()):
    items = []
    for net, (share, limit) in drops.items():
        if net in errors:
            items.append({"name": f"drop/{net}", "status": "error", "text": f"{net} is not in one piece; see the check grid"})
            continue
        text = f"{share:.5g} % (at most {limit:.5g}), {share * 12:.3g} mV at u_cell ({100:g}, {200:g})"
        items.append({"name": f"drop/{net}", "status": "pass" if share <= limit else "fail", "text": text})
    checks = {"ir": {"status": status, "seconds": 60.0, "items": items, "figures": {}, "notes": []}} if run else {}
    return {"version": "1.6d", "name": level, "top": level, "verdict": "PARTIAL", "release": False,
            "not_run": [] if run else ["ir"], "figures": {}, "checks": checks}


CASES = {
    "lane_good.json": report("mc_lane", {"VDD": (0.62, 1.0), "VSS": (0.58, 1.0)}),
    "top_good.json": report("ickworth_mc", {"VDD": (1.41, 2.0), "VSS": (1.37, 2.0)}),
    "lane_over.json": report("mc_lane", {"VDD": (1.21, 1.0), "VSS": (0.58, 1.0)}, status="fail"),
    "top_not_run.json": report("ickworth_mc", {}, run=False),
    "top_broken_grid.json": report("ickworth_mc", {"VDD": (1.41, 2.0), "VSS": (0.0, 2.0)}, status="error",
                                   errors=("VSS",)),
}


def write(out=HERE):
    for name, text in CASES.items():
        (Path(out) / name).write_text(json.dumps(text, indent=1) + "\n")


if __name__ == "__main__":
    write(*sys.argv[1:])
