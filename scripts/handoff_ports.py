#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

EDGE_TOLERANCE = 0.005  # um
SUPPLY_USES = {"POWER", "GROUND"}


class PortError(Exception):
    pass


# LEF

def read_lef(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}$", text, re.M | re.S)
    if not match:
        raise PortError(f"{path} has no MACRO {macro}")
    body = match[1]
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise PortError(f"{path}: {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        name, lines = pin[1], pin[2]
        direction = re.search(r"DIRECTION (\w+) ;", lines)
        use = re.search(r"USE (\w+) ;", lines)
        shapes = []
        layer = None
        in_port = False
        for line in lines.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port:
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                shapes.append((layer, *map(float, words[1:5])))
            elif in_port and words[0] not in ("CLASS",):
                raise PortError(f"{path}: pin {name} has a port statement that is not read here: {line.strip()}")
        if not shapes:
            raise PortError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction[1] if direction else None, "use": use[1] if use else "SIGNAL",
                      "shapes": shapes}
    if not pins:
        raise PortError(f"{path}: {macro} has no pin")
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    layers = re.findall(r"LAYER (\S+) ;", obstructions[1]) if obstructions else []
    return (float(size[1]), float(size[2])), pins, layers


def edges_of(shape, width, height):
    layer, left, bottom, right, top = shape
    edges = []
    if abs(left) <= EDGE_TOLERANCE:
        edges.append("west")
    if abs(right - width) <= EDGE_TOLERANCE:
        edges.append("east")
    if abs(bottom) <= EDGE_TOLERANCE:
        edges.append("south")
    if abs(top - height) <= EDGE_TOLERANCE:
        edges.append("north")
    return edges


# LIBERTY

def read_liberty(path, cell):
    text = Path(path).read_text()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise PortError(f"{path} has no cell {cell}")
    body = text[start.end():]
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n(?:\s*/\*.*\*/\s*\n)*\s*direction\s*:\s*(\w+)\s*;',
                             body, re.M):
        pins[match[1]] = match[2]
    named = len(re.findall(r"^\s*pin\s*\(", body, re.M))
    if named != len(pins):
        raise PortError(f"{path}: {named - len(pins)} pin groups do not begin with their direction")
    for bus in re.findall(r'^\s*bus\s*\(\s*"?([^")]+)"?\s*\)', body, re.M):
        if not any(name.startswith(f"{bus}[") for name in pins):
            raise PortError(f"{path}: bus {bus} has no pin group for its bits, which is not read here")
    supplies = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', body, re.M))
    return pins, supplies


# NETLIST

def read_netlist(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise PortError(f"{path} has no module {module}")
    listed = [name.strip() for name in match[1].split(",")]
    ports = {}
    declared = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", match[2], re.M):
        way, high, low, name = declaration.groups()
        declared.add(name)
        if high is None:
            ports[name] = way
        else:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = way
    missing = [name for name in listed if name not in declared]
    if missing:
        raise PortError(f"{path}: {module} lists {missing[0]} without declaring it")
    return ports


# CHECK

def check(args):
    (width, height), lef_pins, obstructions = read_lef(args.lef, args.macro)
    netlist = read_netlist(args.netlist, args.macro)
    failures = []
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES}
    supply_pins = {name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES}

    def compare(what, ours, theirs):
        for name in sorted(set(theirs) - set(ours)):
            failures.append(f"{what} has {name}, which the abstract lacks")
        for name in sorted(set(ours) - set(theirs)):
            failures.append(f"{what} lacks {name}")

    # NAMES AND DIRECTIONS
    compare(args.netlist, signal_pins, netlist)
    for name in sorted(set(signal_pins) & set(netlist)):
        if (signal_pins[name]["direction"] or "").lower() != netlist[name]:
            failures.append(f"{name} is {signal_pins[name]['direction']} in the abstract and {netlist[name]} "
                            f"in {args.netlist}")
    for path in args.liberty:
        liberty_pins, liberty_supplies = read_liberty(path, args.macro)
        compare(path, signal_pins, liberty_pins)
        compare(f"{path} (supply pins)", supply_pins, liberty_supplies)
        for name in sorted(set(signal_pins) & set(liberty_pins)):
            if (signal_pins[name]["direction"] or "").lower() != liberty_pins[name]:
                failures.append(f"{name} is {signal_pins[name]['direction']} in the abstract and "
                                f"{liberty_pins[name]} in {path}")

    # EDGES AND LAYERS
    by_edge = Counter()
    for name, pin in sorted(signal_pins.items()):
        places = {(edge, shape[0]) for shape in pin["shapes"] for edge in edges_of(shape, width, height)}
        if not places:
            failures.append(f"{name} does not reach the outline of {args.macro}")
        for place in places:
            by_edge[place] += 1
    if not obstructions:
        failures.append(f"the abstract of {args.macro} has no obstruction")
    if not supply_pins:
        failures.append(f"the abstract of {args.macro} has no supply pin")

    lines = [f"{args.macro}: {width} x {height} um, {len(signal_pins)} signal pins, "
             f"supply pins {' '.join(sorted(supply_pins)) or 'none'}",
             f"obstructions on {' '.join(obstructions) or 'no layer'}",
             f"{'edge':8} {'layer':10} pins"]
    lines += [f"{edge:8} {layer:10} {count}" for (edge, layer), count in sorted(by_edge.items())]
    for name in sorted(supply_pins):
        layers = sorted({shape[0] for shape in lef_pins[name]["shapes"]})
        lines.append(f"supply {name}: {lef_pins[name]['use'].lower()} on {' '.join(layers)}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Ports of a level's abstract, timing views and netlist agree")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist without supply connections")
    parser.add_argument("--report", help="written only when every item passes")
    args = parser.parse_args()
    try:
        lines, failures = check(args)
    except (PortError, OSError, ValueError) as error:
        lines, failures = [], [str(error)]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"ports of {args.macro}: {'FAIL' if failures else 'PASS'}, {len(failures)} failed items")
    print("\n".join(lines))
    if failures:
        return 1
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
