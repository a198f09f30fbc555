#!/usr/bin/env python3
"""Count the lane's nets that cross the level of each cache in a placed DEF."""

import argparse
import re
import sys

CACHE_MASTER = "RM_IHPSG13_1P_256x32"
CACHE_HEIGHT_UM = 118.78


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
            pins[match.group(1)] = int(match.group(3)) / units
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return places, pins, nets


def pin_height(places, pins, component, pin):
    if component == "PIN":
        return pins.get(pin)
    if component not in places:
        return None
    master, _, y, orient = places[component]
    if master.startswith(CACHE_MASTER):
        # Every signal pin lies on the macro's bottom edge, which MX turns up.
        # Its wire leaves just outside that edge.
        return y + CACHE_HEIGHT_UM + 0.01 if orient in ("FS", "MX", "S") else y - 0.01
    return y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    places, pins, nets = read_def(args.def_file)
    caches = sorted((name, y) for name, (master, _, y, _) in places.items() if master.startswith(CACHE_MASTER))
    if len(caches) != 2:
        sys.exit(f"cache_crossings: expected two caches, found {len(caches)}")
    crossing_any = set()
    for name, bottom in caches:
        top = bottom + CACHE_HEIGHT_UM
        crossing = set()
        for net, connections in nets.items():
            heights = [pin_height(places, pins, c, p) for c, p in connections]
            heights = [h for h in heights if h is not None]
            if heights and min(heights) < bottom - 1e-3 and max(heights) > top + 1e-3:
                crossing.add(net)
        crossing_any |= crossing
        print(f"{name:40s} level {bottom:8.2f} to {top:8.2f} um  crossing nets {len(crossing)}")
    print(f"{'either cache':40s} {'':25s}  crossing nets {len(crossing_any)}")


if __name__ == "__main__":
    main()
