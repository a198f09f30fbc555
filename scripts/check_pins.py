#!/usr/bin/env python3
import argparse
import sys

from pin_freeze import InputError, read_def, read_table


def um(value):
    return f"{value / 1000:.3f}"


def point(values):
    return "(" + ", ".join(um(value) for value in values) + ")"


def shape_text(shape):
    layer, rect, place, orient = shape
    return f"{layer} {point(rect[:2])} {point(rect[2:])} at {point(place)} {orient}"


def pin_differences(name, found, wanted):
    """Lines for every field of one pin that the DEF and the table give differently."""
    lines = []
    for key in ("direction", "use"):
        if found[key] != wanted[key]:
            lines.append(f"{name}: {key} {found[key]} in the DEF, {wanted[key]} in the table")
    if len(found["shapes"]) == 1 and len(wanted["shapes"]) == 1:
        (layer, rect, place, orient), (table_layer, table_rect, table_place, table_orient) = \
            found["shapes"][0], wanted["shapes"][0]
        if layer != table_layer:
            lines.append(f"{name}: layer {layer} in the DEF, {table_layer} in the table")
        if rect != table_rect:
            lines.append(f"{name}: shape {point(rect[:2])} {point(rect[2:])} in the DEF, "
                         f"{point(table_rect[:2])} {point(table_rect[2:])} in the table")
        if place != table_place:
            lines.append(f"{name}: place {point(place)} in the DEF, {point(table_place)} in the table")
        if orient != table_orient:
            lines.append(f"{name}: orientation {orient} in the DEF, {table_orient} in the table")
        return lines
    only_def = sorted(set(found["shapes"]) - set(wanted["shapes"]))
    only_table = sorted(set(wanted["shapes"]) - set(found["shapes"]))
    lines += [f"{name}: shape {shape_text(shape)} in the DEF, not in the table" for shape in only_def]
    lines += [f"{name}: shape {shape_text(shape)} in the table, not in the DEF" for shape in only_table]
    if not only_def and not only_table and sorted(found["shapes"]) != sorted(wanted["shapes"]):
        lines.append(f"{name}: {len(found['shapes'])} shapes in the DEF, {len(wanted['shapes'])} in the table")
    return lines


def compare(def_file, table_file):
    design, units, die, def_pins = read_def(def_file)
    if units != 1000:
        raise InputError(f"{def_file} has {units} units per um, and the table holds 1000")
    table_design, table_die, table_pins = read_table(table_file, units)
    lines = []
    if design != table_design:
        lines.append(f"design {design} in the DEF, {table_design} in the table")
    if die != table_die:
        lines.append(f"die {point(die[:2])} {point(die[2:])} in the DEF, "
                     f"{point(table_die[:2])} {point(table_die[2:])} in the table")
    found = {pin["name"]: pin for pin in def_pins}
    wanted = {pin["name"]: pin for pin in table_pins}
    for name in sorted(found.keys() | wanted.keys()):
        if name not in wanted:
            lines.append(f"{name}: in the DEF, not in the table")
        elif name not in found:
            lines.append(f"{name}: in the table, not in the DEF")
        else:
            lines += pin_differences(name, found[name], wanted[name])
    return lines, len(found), sum(len(pin["shapes"]) for pin in def_pins)


def main():
    parser = argparse.ArgumentParser(description="Pins of a placed or routed DEF against the level's pin table")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--table", required=True, help="pin table, such as flow/mc_lane/pins.csv")
    arguments = parser.parse_args()

    print(f"check_pins: {arguments.def_file} against {arguments.table}")
    try:
        lines, pins, shapes = compare(arguments.def_file, arguments.table)
    except (InputError, ValueError, IndexError) as error:
        print(f"check_pins: FAIL {error}")
        return 1
    for line in lines:
        print(f"FAIL {line}")
    if lines:
        print(f"check_pins: FAIL, {len(lines)} difference{'' if len(lines) == 1 else 's'} in {pins} pins")
        return 1
    print(f"check_pins: PASS, {pins} pins and {shapes} shapes equal to the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
