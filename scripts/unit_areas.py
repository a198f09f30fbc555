#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

LARGE_NET = 64  # nets with more pins vote for nothing, such as clock, reset and scan enable
UNATTRIBUTED = "unattributed"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def default_lef():
    if "PDK_ROOT" not in os.environ:
        raise InputError("PDK_ROOT is not set, so give the standard-cell LEF with --lef")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"


# INPUTS

def read_report(path):
    """Cell name to (count, total area) from a synthesis cell report."""
    cells = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*", line)
        if match and match[3] != "cells":
            cells[match[3]] = (int(match[1]), float(match[2]))
    if not cells:
        raise InputError(f"{path} lists no cells")
    return cells


def read_lef_outputs(path):
    """Output pins of each cell of a standard-cell LEF."""
    outputs = {}
    macro = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = set()
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1].upper() == "OUTPUT":
            outputs[macro].add(pin)
        elif words[0] == "END" and words[1] == pin:
            pin = None
        elif words[0] == "END" and words[1] == macro:
            macro = None
    if not outputs:
        raise InputError(f"{path} holds no MACRO")
    return outputs


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = []  # (cell, name, [(pin, net)])
        self.alias = {}
        tokens = TOKEN.findall(read_text(path))
        self.tokens = tokens
        self.at = 0
        if "module" not in tokens:
            raise InputError(f"{path} holds no module")
        if tokens.count("module") > 1:
            raise InputError(f"{path} holds more than one module; give a flat netlist")
        self.at = tokens.index("module")
        self.skip_statement()
        while True:
            word = self.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif word == "assign":
                self.read_assign()
            elif word == "(" and self.peek() == "*":
                self.skip_past(")")
            else:
                self.read_instance(word)

    def next(self):
        if self.at >= len(self.tokens):
            raise InputError(f"{self.path} ends inside the module")
        self.at += 1
        return self.tokens[self.at - 1]

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            raise InputError(f"{self.path}: '{wanted}' expected, '{word}' found near token {self.at}")

    def skip_statement(self):
        self.skip_past(";")

    def skip_past(self, end):
        while self.next() != end:
            pass

    def signal(self):
        """Nets of one connection, with a bit select joined to its name."""
        word = self.next()
        if word == "{":
            nets = []
            while True:
                nets += self.signal()
                separator = self.next()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise InputError(f"{self.path}: '{separator}' in a concatenation near token {self.at}")
        if re.fullmatch(r"\d+'.*", word):
            return []
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            raise InputError(f"{self.path}: cannot read signal '{word}' near token {self.at}")
        name = word.lstrip("\\")
        if self.peek() == "[":
            self.next()
            bit = self.next()
            if self.peek() == ":":
                raise InputError(f"{self.path}: part select of {name} near token {self.at}")
            self.expect("]")
            name += f"[{bit}]"
        return [name]

    def read_assign(self):
        left = self.signal()
        self.expect("=")
        right = self.signal()
        self.expect(";")
        if len(left) != len(right):
            raise InputError(f"{self.path}: assign of {left[:1]} joins lists of different widths")
        for first, second in zip(left, right):
            self.alias[first] = second

    def read_instance(self, cell):
        if not re.fullmatch(r"[A-Za-z_][\w$]*", cell):
            raise InputError(f"{self.path}: cannot read statement at '{cell}' near token {self.at}")
        name = self.next().lstrip("\\")
        self.expect("(")
        pins = []
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = self.signal() if self.peek() != ")" else []
            self.expect(")")
            pins += [(pin, net) for net in nets]
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


# ATTRIBUTION

def attribute(netlist, outputs):
    """Unit of every standard cell, by its name or else by the vote of its neighbours."""
    cells = [(name, pins) for cell, name, pins in netlist.instances if cell in outputs]
    members = {}
    for _, name, pins in netlist.instances:
        for pin, net in pins:
            members.setdefault(netlist.net(net), []).append((name, pin))

    # A cell whose flattened name has a hierarchy names its unit. A tied vote
    # goes to the unit first in name order.
    unit_of = {name: name.split(".", 1)[0] for name, _ in cells if "." in name}
    order = sorted(set(unit_of.values()))
    master = {name: cell for cell, name, _ in netlist.instances}

    # Cells join units in waves back from the registers, by their loads first
    # and then by every neighbour. Each wave decides from the units known at
    # its start. Ports have no unit and cast no vote.
    open_cells = [(name, pins) for name, pins in cells if name not in unit_of]
    for side in ("loads", "all"):
        while open_cells:
            decided = {}
            for name, pins in open_cells:
                votes = Counter()
                for pin, net in pins:
                    if side == "loads" and pin not in outputs[master[name]]:
                        continue
                    others = members[netlist.net(net)]
                    if len(others) > LARGE_NET:
                        continue
                    for other, other_pin in others:
                        if (other, other_pin) != (name, pin) and other in unit_of:
                            votes[unit_of[other]] += 1
                if votes:
                    best = max(votes.values())
                    decided[name] = next(unit for unit in order if votes[unit] == best)
            if not decided:
                break
            unit_of.update(decided)
            open_cells = [(name, pins) for name, pins in open_cells if name not in decided]
    return unit_of


def measure(netlist_path, report_path, lef_path=None):
    """Rows of (unit, area) and notes, for the standard cells of a flat netlist."""
    report = read_report(report_path)
    outputs = read_lef_outputs(lef_path or default_lef())
    netlist = Netlist(netlist_path)

    used = Counter(cell for cell, _, _ in netlist.instances)
    missing = sorted(cell for cell in used if cell in outputs and (cell not in report or report[cell][1] <= 0))
    if missing:
        raise InputError(f"{report_path} gives no area for {', '.join(missing[:5])}")
    unknown = sorted(cell for cell in used if cell not in outputs and cell not in report)
    if unknown:
        raise InputError(f"{netlist_path} instantiates {', '.join(unknown[:5])}, found in neither the LEF nor the report")
    differ = [cell for cell in used if cell in outputs and report[cell][0] != used[cell]]
    if differ:
        cell = differ[0]
        raise InputError(f"{report_path} counts {report[cell][0]} {cell} and the netlist {used[cell]}, "
                         "so they come from different runs")

    unit_of = attribute(netlist, outputs)
    areas = Counter()
    for cell, name, _ in netlist.instances:
        if cell in outputs:
            count, total = report[cell]
            areas[unit_of.get(name, UNATTRIBUTED)] += total / count
    rows = sorted(areas.items(), key=lambda row: (row[0] == UNATTRIBUTED, -row[1], row[0]))
    blocks = sorted(f"{name} ({cell})" for cell, name, _ in netlist.instances if cell not in outputs)
    notes = ["left out as macros or partitions: " + ", ".join(blocks)] if blocks else []
    return rows, notes


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of each top-level unit of a flat netlist")
    parser.add_argument("netlist", help="synthesized netlist (synth.v)")
    parser.add_argument("report", help="its cell report (synth_cells.txt)")
    parser.add_argument("--lef", help="standard-cell LEF, for the cells and their output pins (default: the kit's)")
    args = parser.parse_args()
    try:
        rows, notes = measure(args.netlist, args.report, args.lef)
    except InputError as error:
        print(f"unit_areas: {error}", file=sys.stderr)
        return 1

    total = sum(area for _, area in rows)
    print(f"{'unit':16} {'um2':>10} {'share':>6}")
    for unit, area in rows:
        print(f"{unit:16} {area:10,.0f} {100 * area / total:5.1f}%")
    print(f"{'all':16} {total:10,.0f} 100.0%")
    for note in notes:
        print(f"note: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
