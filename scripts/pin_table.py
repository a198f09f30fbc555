#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import pin_freeze

OUTPUT = "doc/integration_pins.rst"
TABLE = "flow/ickworth_mc/pins.csv"

# INTERFACES
# A top pin belongs to the first interface that names it.
INTERFACES = [
    ("syntax in", ["syn_*"]),
    ("residual in", ["res_*"]),
    ("AXI4 read master", ["axr_*"]),
    ("AXI4 write master", ["axw_*"]),
    ("register ring", ["ring_*"]),
    ("core reset, forwarded clock", ["core_rst_n", "clk_out"]),
    ("test", ["test_mode", "scan_*"]),
    ("PLL reference", ["ref_clk"]),
    ("PLL supply", ["VDDA", "VSSA"]),
]
CORE_SUPPLY = ["VDD", "VSS"]
DESIGN = "ickworth_mc"

EDGE_REACH = 2.0  # um, how close a pin shape must come to its edge
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')


class InputError(Exception):
    pass


# GEOMETRY
# Rectangles are (x0, y0, x1, y1) in um.

def orient_point(orient, x, y):
    """A point of a pin shape after the DEF orientation, about the pin's origin."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_rect(rect, origin, orient):
    x0, y0 = orient_point(orient, rect[0], rect[1])
    x1, y1 = orient_point(orient, rect[2], rect[3])
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def edge_distances(rect, die):
    return {
        "west": rect[0] - die[0],
        "east": die[2] - rect[2],
        "south": rect[1] - die[1],
        "north": die[3] - rect[3],
    }


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# PIN TABLE

def read_pin_table(path):
    """The same from a level's pin table, its shapes in um from the die's origin."""
    try:
        design, die, table = pin_freeze.read_table(path)
    except pin_freeze.InputError as error:
        raise InputError(str(error))
    pins = []
    for pin in table:
        shapes = []
        for layer, rect, place, orient in pin["shapes"]:
            shapes.append((layer, place_rect(tuple(value / 1000 for value in rect),
                                             tuple(value / 1000 for value in place), orient)))
        pins.append({"name": pin["name"], "net": pin["name"], "shapes": shapes})
    return design, tuple(value / 1000 for value in die), pins


# LEF

def read_lef(path, macro):
    """The same from one macro of a LEF, with the macro's outline as the die."""
    statements = []
    with open(path) as stream:
        for line in stream:
            for part in line.split("#")[0].split(";"):
                words = TOKEN.findall(part)
                if words:
                    statements.append(words)
    in_macro = False
    size = None
    origin = (0.0, 0.0)
    pins = []
    pin = None
    layer = None
    for words in statements:
        if words[0] == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if words == ["END", macro]:
            break
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "net": words[1], "shapes": []}
        elif pin is not None and words == ["END", pin["name"]]:
            if not pin["shapes"]:
                raise InputError(f"{path}: pin {pin['name']} has no shape")
            pins.append(pin)
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            if len(numbers) < 4:
                raise InputError(f"{path}: pin {pin['name']} has a shape without two points")
            xs, ys = numbers[0::2], numbers[1::2]
            pin["shapes"].append((layer, (min(xs) + origin[0], min(ys) + origin[1],
                                          max(xs) + origin[0], max(ys) + origin[1])))
    if size is None:
        raise InputError(f"{path}: no macro {macro} with a SIZE")
    if pin is not None:
        raise InputError(f"{path}: pin {pin['name']} has no END")
    return macro, (0.0, 0.0, size[0], size[1]), pins


# TABLES

def layer_key(layer):
    return (LAYER_ORDER.index(layer), layer) if layer in LAYER_ORDER else (len(LAYER_ORDER), layer)


def interface_of(name):
    found = [title for title, patterns in INTERFACES if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return found[0] if found else None


def pin_edge(pin, die):
    """The die edge that the pin's shapes are nearest, and the pin's place along it."""
    best = None
    for _, rect in pin["shapes"]:
        for edge, distance in edge_distances(rect, die).items():
            if best is None or distance < best[1]:
                best = (edge, distance, rect)
    edge, distance, rect = best
    if distance > EDGE_REACH:
        raise InputError(f"pin {pin['name']} lies {distance:.2f} um inside the die, on no edge")
    along = (rect[1] + rect[3]) / 2 - die[1] if edge in ("west", "east") else (rect[0] + rect[2]) / 2 - die[0]
    return edge, along


def signal_rows(pins, die):
    rows = {}
    stray = []
    for pin in pins:
        if pin["net"] in CORE_SUPPLY:
            continue
        title = interface_of(pin["name"])
        if title is None:
            stray.append(pin["name"])
            continue
        edge, along = pin_edge(pin, die)
        row = rows.setdefault((title, edge), {"layers": set(), "count": 0, "along": []})
        row["layers"].update(layer for layer, _ in pin["shapes"])
        row["count"] += 1
        row["along"].append(along)
    if stray:
        names = ", ".join(sorted(stray)[:8])
        raise InputError(f"{len(stray)} pin{'' if len(stray) == 1 else 's'} of no interface: {names}")
    missing = [title for title, _ in INTERFACES if not any(key[0] == title for key in rows)]
    if missing:
        raise InputError(f"no pin matches the interface {', '.join(missing)}")
    order = [title for title, _ in INTERFACES]
    return [(title, edge, rows[(title, edge)]) for title, edge in sorted(rows, key=lambda key: (order.index(key[0]), key[1]))]


def supply_rows(pins, die):
    shapes = {}
    for pin in pins:
        if pin["net"] in CORE_SUPPLY:
            for layer, rect in pin["shapes"]:
                shapes.setdefault((pin["net"], layer), []).append(rect)
    missing = [net for net in CORE_SUPPLY if not any(key[0] == net for key in shapes)]
    if missing:
        raise InputError(f"no pin of the core supply {', '.join(missing)}")
    rows = []
    for (net, layer) in sorted(shapes, key=lambda key: (CORE_SUPPLY.index(key[0]), layer_key(key[1]))):
        rects = sorted(set(shapes[(net, layer)]))
        # Stubs that lie within a longer shape of the same pin add nothing.
        kept = [rect for rect in rects if not any(other != rect and contains(other, rect) for other in rects)]
        widths = sorted({round(min(rect[2] - rect[0], rect[3] - rect[1]), 3) for rect in kept})
        lengths = [max(rect[2] - rect[0], rect[3] - rect[1]) for rect in kept]
        edges = set()
        for rect in kept:
            edges.update(edge for edge, distance in edge_distances(rect, die).items() if distance <= EDGE_REACH)
        rows.append((net, layer, len(kept), widths, min(lengths), max(lengths),
                     [edge for edge in ("north", "south", "west", "east") if edge in edges]))
    return rows


def number(value):
    return f"{value:,.2f}"


def patterns(title):
    return ", ".join(f"``{pattern}``" for pattern in dict(INTERFACES)[title])


def render(source, command, design, die, pins):
    signals = signal_rows(pins, die)
    supplies = supply_rows(pins, die)
    lines = [
        ".. Generated by scripts/pin_table.py. Do not edit.",
        "",
        f"Generated from ``{source}`` (design ``{design}``, die {number(die[2] - die[0])} x "
        f"{number(die[3] - die[1])} um) with ``{command}``. Places along the north and south",
        "edges count from the west end, and along the west and east edges from the south end.",
        "",
        ".. list-table:: Pins by interface",
        "   :header-rows: 1",
        "",
        "   * - Interface",
        "     - Pins",
        "     - Edge",
        "     - Layers",
        "     - Count",
        "     - Placed (um)",
    ]
    for title, edge, row in signals:
        low, high = min(row["along"]), max(row["along"])
        span = number(low) if high - low < 0.005 else f"{number(low)} to {number(high)}"
        lines += [
            f"   * - {title}",
            f"     - {patterns(title)}",
            f"     - {edge}",
            f"     - {', '.join(sorted(row['layers'], key=layer_key))}",
            f"     - {row['count']}",
            f"     - {span}",
        ]
    total = sum(row["count"] for _, _, row in signals)
    lines += [
        "",
        f"The table holds {total} pins. The core supply pins have the shapes below, where a",
        "shape that lies within a longer one of the same pin is not counted.",
        "",
        ".. list-table:: Core supply pin shapes",
        "   :header-rows: 1",
        "",
        "   * - Net",
        "     - Layer",
        "     - Shapes",
        "     - Width (um)",
        "     - Length (um)",
        "     - Edges reached",
    ]
    for net, layer, count, widths, shortest, longest, edges in supplies:
        length = number(shortest) if longest - shortest < 0.005 else f"{number(shortest)} to {number(longest)}"
        lines += [
            f"   * - ``{net}``",
            f"     - {layer}",
            f"     - {count}",
            f"     - {', '.join(number(width) for width in widths)}",
            f"     - {length}",
            f"     - {', '.join(edges) if edges else 'none'}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Table of the top's pins by interface, edge and layer")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--table", help=f"pin table of the top, usually {TABLE}")
    source.add_argument("--lef", help="abstract of the top")
    parser.add_argument("--macro", default=DESIGN, help="macro to read from --lef")
    parser.add_argument("-o", "--output", help=f"reStructuredText file to write (else standard output), usually {OUTPUT}")
    arguments = parser.parse_args()

    path = arguments.table or arguments.lef
    command = "python3 scripts/pin_table.py " + (f"--table {path}" if arguments.table else f"--lef {path} --macro {arguments.macro}")
    if arguments.output:
        command += f" -o {arguments.output}"
    try:
        if not Path(path).is_file():
            raise InputError(f"{path}: no such file")
        if arguments.table:
            design, die, pins = read_pin_table(path)
        else:
            design, die, pins = read_lef(path, arguments.macro)
        if design != DESIGN:
            raise InputError(f"{path}: design {design}, and the interfaces are those of {DESIGN}")
        text = render(path, command, design, die, pins)
    except (InputError, ValueError, IndexError) as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        return 1

    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
