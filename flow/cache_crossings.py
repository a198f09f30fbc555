#!/usr/bin/env python3
"""Count the lane's nets that must pass a cache in a placed DEF."""

import argparse
import re
import sys

CACHE_MASTER = "RM_IHPSG13_1P_256x32"
CACHE_SIZE_UM = (416.64, 118.78)

# Edge of the turned or mirrored macro that holds its signal pins, which lie on
# the LEF's bottom edge.
PIN_EDGE = {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "W": "east", "FE": "east", "E": "west", "FW": "west"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            places[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return places, pins, nets


def cache_box(place):
    _, x, y, orient = place
    width, height = CACHE_SIZE_UM if orient in ("N", "FN", "S", "FS") else CACHE_SIZE_UM[::-1]
    return x, y, x + width, y + height


def point(places, pins, component, pin):
    if component == "PIN":
        return pins.get(pin)
    if component not in places:
        return None
    master, x, y, orient = places[component]
    if not master.startswith(CACHE_MASTER):
        return x, y
    # A cache pin's wire leaves just outside the pin edge, at its middle.
    x0, y0, x1, y1 = cache_box(places[component])
    edge = PIN_EDGE[orient]
    return {"south": ((x0 + x1) / 2, y0 - 0.01), "north": ((x0 + x1) / 2, y1 + 0.01),
            "west": (x0 - 0.01, (y0 + y1) / 2), "east": (x1 + 0.01, (y0 + y1) / 2)}[edge]


def passes(points, box):
    # A net passes a cache when its pins lie on both sides of it, along x or y,
    # within the cache's span along the other axis.
    x0, y0, x1, y1 = box
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    across_y = min(ys) < y0 and max(ys) > y1 and min(xs) < x1 and max(xs) > x0
    across_x = min(xs) < x0 and max(xs) > x1 and min(ys) < y1 and max(ys) > y0
    return across_x or across_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    places, pins, nets = read_def(args.def_file)
    caches = sorted(name for name, (master, _, _, _) in places.items() if master.startswith(CACHE_MASTER))
    if len(caches) != 2:
        sys.exit(f"cache_crossings: expected two caches, found {len(caches)}")
    passing_any = set()
    for name in caches:
        box = cache_box(places[name])
        passing = set()
        for net, connections in nets.items():
            if any(component == name for component, _ in connections):
                continue
            points = [point(places, pins, c, p) for c, p in connections]
            points = [p for p in points if p is not None]
            if len(points) > 1 and passes(points, box):
                passing.add(net)
        passing_any |= passing
        print(f"{name:40s} {places[name][3]:3s} x {box[0]:7.2f} to {box[2]:7.2f}, y {box[1]:8.2f} to {box[3]:8.2f} um"
              f"  passing nets {len(passing)}")
    print(f"{'either cache':40s} {'':46s}  passing nets {len(passing_any)}")


if __name__ == "__main__":
    main()
