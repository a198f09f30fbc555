#!/usr/bin/env python3
import re
import sys

SITE = 0.48
ROW = 3.78
TARGET = 0.54
ASPECT = 1.5
LANES = 4
CHANNEL = 40.0
SOUTH_STRIP = 72 * ROW          # PLL and keep-out 240 um, and the bands over the write buffers
NORTH_STRIP_MIN = 207.32        # row store and an 89 um band in front of its pins
HALO = 10.0                     # rows stop this far from a macro
LANE_MARGIN_X = 2 * 0.96
LANE_MARGIN_Y = 2 * ROW
CACHE = (416.64, 118.78)
ROW_STORE = (784.48, 118.78)
WCB = (702.83, 136.97)
PLL_KEEPOUT = (240.0, 210.0)


def cell_area(path):
    """Standard-cell area of a cell-usage report, macros left out."""
    total = 0.0
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(sg13g2_\w+)\s*$", line)
        if match:
            total += float(match.group(2))
    return total


def blocked(macro):
    width, height = macro
    return (width + 2 * HALO) * (height + 2 * HALO)


def lane_free_area(width, height):
    core = (width - LANE_MARGIN_X) * (height - LANE_MARGIN_Y)
    return core - 2 * blocked(CACHE)


def lane_height(width):
    die_width = LANES * width + (LANES - 1) * CHANNEL
    return die_width / ASPECT - SOUTH_STRIP - NORTH_STRIP_MIN


def snap_up(value, pitch):
    steps = -(-value // pitch)
    return round(steps * pitch, 3)


def size_lane(cells):
    need = cells / TARGET
    low, high = CACHE[0] + 2 * HALO + LANE_MARGIN_X, 2000.0
    for _ in range(60):
        middle = (low + high) / 2
        if lane_free_area(middle, lane_height(middle)) < need:
            low = middle
        else:
            high = middle
    width = snap_up(high, SITE)
    height = snap_up(lane_height(width), ROW)
    return width, height


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: floorplan_size.py LANE_CELL_USAGE [TOP_CELL_USAGE]")
    lane_cells = cell_area(sys.argv[1])
    width, height = size_lane(lane_cells)
    die_width = round(LANES * width + (LANES - 1) * CHANNEL, 3)
    die_height = snap_up(die_width / ASPECT, ROW)
    north = die_height - SOUTH_STRIP - height
    print(f"lane cells {lane_cells:.0f} um2, free rows {lane_free_area(width, height):.0f} um2, "
          f"utilization {100 * lane_cells / lane_free_area(width, height):.1f}%")
    print(f"lane {width} x {height} um")
    print(f"die {die_width} x {die_height} um (aspect {die_width / die_height:.3f}), "
          f"south strip {SOUTH_STRIP:.2f} um, north strip {north:.2f} um")
    if len(sys.argv) > 2:
        top_cells = cell_area(sys.argv[2])
        free = (die_width * die_height - LANES * width * height - blocked(ROW_STORE)
                - 2 * blocked(WCB) - PLL_KEEPOUT[0] * PLL_KEEPOUT[1])
        print(f"top cells {top_cells:.0f} um2, free rows {free:.0f} um2, "
              f"utilization {100 * top_cells / free:.1f}%")


if __name__ == "__main__":
    main()
