#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS
# Static drop on each digital rail, as a share of the supply. The drops of the
# two levels add, so each level holds its own share.
LIMITS = {"mc_lane": 1.0, "ickworth_mc": 2.0}
TOTAL_LIMIT = 3.0
RAILS = ["VDD", "VSS"]

DROP_TEXT = re.compile(r"^([-\d.e+]+) % \(at most ([-\d.e+]+)\)")


class InputError(Exception):
    pass


def read_report(path, level):
    """{rail: drop in percent, or the reason it is unknown} from a sign-off report of one level."""
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON ({error.msg} at line {error.lineno})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise InputError(f"{path} has no checks")
    if report.get("top") != level:
        raise InputError(f"{path} reports {report.get('top')!r}, not {level}")
    ir = report["checks"].get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        raise InputError(f"{path}: the check ir was not run")
    if ir.get("status") not in ("pass", "fail", "error", "open"):
        raise InputError(f"{path}: ir ended {ir.get('status')!r}: {'; '.join(ir.get('notes', []))}")
    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        match = DROP_TEXT.match(text)
        if item.get("status") == "error":
            found[name[len("drop/"):]] = f"{path}: {name} was not measured: {text}"
        elif not match:
            raise InputError(f"{path}: cannot read the item {name}: {text!r}")
        else:
            found[name[len("drop/"):]] = float(match[1])
    errors = [item.get("text", "") for item in ir.get("items", []) if item.get("status") == "error"]
    for rail in RAILS:
        if rail not in found:
            found[rail] = f"{path}: ir has no item drop/{rail}" + (f" ({errors[0]})" if errors else "")
    return found


def read_pending(path):
    rows = {}
    if path:
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].split(maxsplit=1)
            if words:
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Static drop of each level against its share of the limit")
    parser.add_argument("--lane-report", default="build/signoff/mc_lane/report.json")
    parser.add_argument("--top-report", default="build/signoff/ickworth_mc/report.json")
    parser.add_argument("--pending", help="pending list; rows ir_split.ITEM excuse a failing item")
    args = parser.parse_args()
    reports = {"mc_lane": args.lane_report, "ickworth_mc": args.top_report}
    for path in reports.values():
        if not Path(path).is_file():
            print(f"ir_split: not available yet: {path}")
            return 1
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"ir_split: cannot read {args.pending}: {error.strerror}")
        return 1

    items = []
    drops = {}
    for level, path in reports.items():
        try:
            drops[level] = read_report(path, level)
        except InputError as error:
            drops[level] = {rail: str(error) for rail in RAILS}
    for level, found in drops.items():
        for rail in RAILS:
            if isinstance(found[rail], str):
                items.append((f"{level}/{rail}", False, found[rail]))
            else:
                items.append((f"{level}/{rail}", found[rail] <= LIMITS[level],
                              f"{found[rail]:.3f}% (at most {LIMITS[level]:g}%)"))
    for rail in RAILS:
        shares = [found[rail] for found in drops.values()]
        if any(isinstance(share, str) for share in shares):
            items.append((f"total/{rail}", False, "not run: a level's drop is unknown"))
            continue
        total = sum(shares)
        parts = " + ".join(f"{share:.3f}" for share in shares)
        items.append((f"total/{rail}", total <= TOTAL_LIMIT, f"{parts} = {total:.3f}% (at most {TOTAL_LIMIT:g}%)"))

    print(f"IR drop split: {args.lane_report} and {args.top_report}")
    print(f"{'item':24} {'result':12} figure")
    own = {key: reason for key, reason in pending.items() if key.startswith("ir_split.")}
    failed = 0
    for name, passed, figure in items:
        status = "PASS" if passed else "FAIL"
        if not passed and f"ir_split.{name}" in own:
            status = "FAIL pending"
            own.pop(f"ir_split.{name}")
        elif not passed:
            failed += 1
        print(f"{name:24} {status:12} {figure}")
    for key in own:
        print(f"{'pending row':24} {'FAIL':12} {key} is listed, but nothing fails under it")
        failed += 1
    print(f"failed items: {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
