#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["pin", "direction", "use", "layer", "x0", "y0", "x1", "y1", "x", "y", "orient"]
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SUPPLY_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')
HEADER = re.compile(r"#\s*design (\S+), die \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\) um$")


class InputError(Exception):
    pass


# DEF
# A pin is a dict with its name, net, direction, use and shapes. Each shape is
# (layer, rect, place, orient), with the rect relative to the place as the
# DEF writes it, in database units.

def read_def(path):
    """Design name, database units per um, die rectangle (database units) and pins of a DEF."""
    design = units = die = declared = None
    statements = []
    ended = False
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with stream:
        in_pins = False
        text = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    ended = True
                    break
                text.append(line)
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle of two points")
                die = tuple(numbers)
            elif words[0] == "PINS":
                declared = int(words[1])
                in_pins = True
        statements = " ".join(text).split(";")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    if declared is None:
        raise InputError(f"{path}: no PINS section")
    if not ended:
        raise InputError(f"{path}: file ends before END PINS")

    pins = []
    for statement in statements:
        tokens = TOKEN.findall(statement)
        if tokens:
            pins.append(def_pin(tokens, path))
    if len(pins) != declared:
        raise InputError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return design, units, die, pins


def def_pin(tokens, path):
    if tokens[0] != "-" or len(tokens) < 2:
        raise InputError(f"{path}: PINS holds a statement that is not a pin: {' '.join(tokens[:6])}")
    name = tokens[1]
    pin = {"name": name, "net": name, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    options = []
    for token in tokens[2:]:
        if token == "+":
            options.append([])
        elif options:
            options[-1].append(token)
        else:
            raise InputError(f"{path}: pin {name} has '{token}' before its first option")

    shapes = []
    place = None
    ports = 0
    for option in options:
        keyword = option[0] if option else ""
        if keyword == "NET":
            pin["net"] = option[1]
        elif keyword == "DIRECTION":
            pin["direction"] = option[1]
        elif keyword == "USE":
            pin["use"] = option[1]
        elif keyword == "PORT":
            ports += 1
            if ports > 1:
                raise InputError(f"{path}: pin {name} has more than one PORT")
        elif keyword == "LAYER":
            numbers = [word for word in option[2:] if word not in ("(", ")")]
            if len(numbers) != 4 or "MASK" in option or "SPACING" in option or "DESIGNRULEWIDTH" in option:
                raise InputError(f"{path}: pin {name} has a LAYER shape that is not a plain rectangle")
            x0, y0, x1, y1 = (int(number) for number in numbers)
            shapes.append((option[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword in ("POLYGON", "VIA"):
            raise InputError(f"{path}: pin {name} has a {keyword}, which the table does not hold")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            numbers = [word for word in option[1:] if word not in ("(", ")")]
            if len(numbers) != 3 or numbers[2] not in ORIENTS:
                raise InputError(f"{path}: pin {name} has a place that is not ( x y ) and an orientation")
            place = ((int(numbers[0]), int(numbers[1])), numbers[2])
    if not shapes:
        raise InputError(f"{path}: pin {name} has no shape")
    if place is None:
        raise InputError(f"{path}: pin {name} is not placed")
    pin["shapes"] = [(layer, rect, place[0], place[1]) for layer, rect in shapes]
    return pin


# TABLE
# Coordinates are written in um with three decimals, which holds a DEF of
# 1000 units per um exactly.

def micron(value, units):
    return f"{value / units:.3f}"


def database(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise InputError(f"{where}: {text} um is not on the database grid of {units} per um")
    return int(round(value))


def write_table(path, first_line, design, units, die, pins):
    lines = [first_line,
             f"# design {design}, die ({micron(die[0], units)} {micron(die[1], units)}) "
             f"({micron(die[2], units)} {micron(die[3], units)}) um",
             ",".join(COLUMNS)]
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        for layer, rect, place, orient in pin["shapes"]:
            values = [pin["name"], pin["direction"], pin["use"], layer]
            values += [micron(value, units) for value in rect + place]
            values.append(orient)
            lines.append(",".join(values))
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path, units=1000):
    """Design name, die rectangle and pins of a pin table, in database units."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = die = None
    pins = {}
    header_seen = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            match = HEADER.match(line)
            if match:
                design = match[1]
                die = tuple(database(value, units, where) for value in match.groups()[1:])
            continue
        if not line.strip():
            continue
        values = line.split(",")
        if not header_seen:
            if values != COLUMNS:
                raise InputError(f"{where}: the columns are not {','.join(COLUMNS)}")
            header_seen = True
            continue
        if len(values) != len(COLUMNS):
            raise InputError(f"{where}: {len(values)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, values))
        if row["orient"] not in ORIENTS:
            raise InputError(f"{where}: orientation {row['orient']}")
        rect = tuple(database(row[key], units, where) for key in ("x0", "y0", "x1", "y1"))
        place = tuple(database(row[key], units, where) for key in ("x", "y"))
        pin = pins.setdefault(row["pin"], {"name": row["pin"], "direction": row["direction"],
                                           "use": row["use"], "shapes": []})
        if (pin["direction"], pin["use"]) != (row["direction"], row["use"]):
            raise InputError(f"{where}: pin {row['pin']} has another direction or use than on its first row")
        pin["shapes"].append((row["layer"], rect, place, row["orient"]))
    if design is None:
        raise InputError(f"{path}: no '# design NAME, die (x y) (x y) um' line")
    if not header_seen:
        raise InputError(f"{path}: no column line")
    return design, die, list(pins.values())


def main():
    parser = argparse.ArgumentParser(description="Pin table of a level from its placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--release", required=True, help="release whose placement the DEF is, such as 1.3")
    parser.add_argument("-o", "--output", required=True, help="table to write, such as flow/mc_lane/pins.csv")
    arguments = parser.parse_args()

    try:
        design, units, die, pins = read_def(arguments.def_file)
    except (InputError, ValueError, IndexError) as error:
        print(f"pin_freeze: FAIL {error}", file=sys.stderr)
        return 1
    if units != 1000:
        print(f"pin_freeze: FAIL {arguments.def_file} has {units} units per um, and the table holds 1000",
              file=sys.stderr)
        return 1
    renamed = [pin["name"] for pin in pins if pin["net"] != pin["name"]]
    if renamed:
        print(f"pin_freeze: FAIL {arguments.def_file}: pins on a net of another name ({', '.join(renamed[:4])}), "
              "which a placement before the scan chains are stitched has", file=sys.stderr)
        return 1

    first_line = (f"# Generated by scripts/pin_freeze.py from the placement of {design} in release "
                  f"{arguments.release} ({Path(arguments.def_file).name}). Do not edit.")
    write_table(arguments.output, first_line, design, units, die, pins)
    shapes = sum(len(pin["shapes"]) for pin in pins)
    print(f"pin_freeze: {len(pins)} pins, {shapes} shapes of {design} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
