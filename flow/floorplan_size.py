#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import unit_areas  # noqa: E402

# TARGETS
TARGET = 54.0
CEILING = 60.0  # the floorplan check's upper bound
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 40.0
DIE_AREA_MAX = 4_660_000.0
LANE_AREA_MAX = 900_000.0

# GRID AND MARGINS
SITE = 0.48
ROW = 3.78
LANES = 4
HALO = 10.0
LANE_MARGIN_X = 2 * 0.96
LANE_MARGIN_Y = 2 * ROW

# MACROS
CACHE = (416.64, 118.78)
ROW_STORE = (784.48, 118.78)
WCB = (702.83, 136.97)
PLL = (180.0, 150.0)
PLL_MARGIN = 30.0
KEEPOUT = 30.0
PLL_REGION_HEIGHT = PLL_MARGIN + PLL[1] + KEEPOUT
WCB_WEST = 100.0
SOUTH_MACROS = [("u_wcb_dec", WCB, 60.0), ("u_wcb_bg", WCB, 30.0), ("u_row_store", ROW_STORE, 0.0)]  # gap after each


def sites(value):
    return math.floor(value / SITE + 1e-6)


def rows(value):
    return math.floor(value / ROW + 1e-6)


def on_site(value):
    return math.ceil(value / SITE - 1e-6) * SITE


# FREE ROWS
# Rows are cut in whole rows and whole sites wherever a blocker with its halo
# overlaps them, as the row cutting of the flow does. A blocker is
# (x0, y0, x1, y1, halo) in um from the strip's lower-left corner.

def free_row_area(width, row_count, blockers):
    total = sites(width)
    area = 0.0
    for row in range(row_count):
        bottom, top = row * ROW, (row + 1) * ROW
        spans = sorted((max(0, math.floor((x0 - halo) / SITE + 1e-6)),
                        min(total, math.ceil((x1 + halo) / SITE - 1e-6)))
                       for x0, y0, x1, y1, halo in blockers
                       if y0 - halo < top - 1e-6 and y1 + halo > bottom + 1e-6)
        covered, reach = 0, 0
        for start, end in spans:
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        area += (total - covered) * SITE * ROW
    return area


def cache_cut():
    """Sites and rows that one cache takes out of the lane's rows with its halo."""
    cut_sites = round(CACHE[0] / SITE) + 2 * math.ceil(HALO / SITE - 1e-6)
    cut_rows = math.ceil(HALO / ROW - 1e-6) + math.ceil((CACHE[1] + HALO) / ROW - 1e-6)
    return cut_sites, cut_rows


# The caches sit on the site and row grid, clear of each other and of the core's edges.
def lane_free_rows(width, height):
    cut_sites, cut_rows = cache_cut()
    return (width - LANE_MARGIN_X) * (height - LANE_MARGIN_Y) - 2 * cut_sites * SITE * cut_rows * ROW


def south_macros(die_width):
    """Lower-left x of each south edge macro and of the PLL, as the macro placement sets them."""
    placed = []
    x = WCB_WEST
    for name, (width, height), gap in SOUTH_MACROS:
        placed.append((name, x, width, height))
        x = on_site(x + width + gap)
    return placed, x, die_width - PLL_MARGIN - PLL[0]


def strip_blockers(lane_width, channel, strip_rows):
    die_width = LANES * lane_width + (LANES - 1) * channel
    placed, _, pll_x = south_macros(die_width)

    # The lanes stand on the strip, and their halo cuts its top rows except in the channels.
    bottom = strip_rows * ROW
    blockers = {"lanes": [(index * (lane_width + channel), bottom, index * (lane_width + channel) + lane_width,
                           math.inf, HALO) for index in range(LANES)]}
    for name, x, width, height in placed:
        blockers[name] = [(x, 0.0, x + width, height, HALO)]

    # Rows are removed from the PLL keep-out and one site west of it.
    blockers["PLL region"] = [(pll_x - KEEPOUT - SITE, 0.0, die_width, PLL_REGION_HEIGHT, 0.0)]
    return die_width, blockers


def strip_free_rows(lane_width, channel, strip_rows):
    die_width, blockers = strip_blockers(lane_width, channel, strip_rows)
    return free_row_area(die_width, strip_rows, [box for boxes in blockers.values() for box in boxes])


# OUTLINES

def utilization(cells, free):
    return 100 * cells / free if free > 0 else math.inf


def evaluate(cells, lane_width, lane_rows, channel, strip_rows):
    die_width = LANES * lane_width + (LANES - 1) * channel
    die_height = (strip_rows + lane_rows) * ROW
    free = {"lane": lane_free_rows(lane_width, lane_rows * ROW),
            "strip": strip_free_rows(lane_width, channel, strip_rows)}
    figures = {level: utilization(cells[level], free[level]) for level in free}
    aspect = die_width / die_height
    _, macros_end, pll_x = south_macros(die_width)
    problems = [f"{level} at {figure:.2f}%" for level, figure in figures.items()
                if not TARGET <= figure <= CEILING]
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        problems.append(f"aspect {aspect:.4f}")
    if die_width * die_height > DIE_AREA_MAX + 1e-6:
        problems.append(f"die {die_width * die_height:,.0f} um2")
    if lane_width * lane_rows * ROW > LANE_AREA_MAX + 1e-6:
        problems.append(f"lane {lane_width * lane_rows * ROW:,.0f} um2")
    if channel > CHANNEL_MAX + 1e-6:
        problems.append(f"channel {channel:.2f} um")
    if strip_rows * ROW < PLL_REGION_HEIGHT:
        problems.append("south strip lower than the PLL region")
    if macros_end > pll_x - KEEPOUT:
        problems.append(f"south edge macros reach {macros_end:.2f} um, into the PLL keep-out")
    return {"lane": (lane_width, lane_rows), "channel": channel, "strip_rows": strip_rows,
            "die": (die_width, die_height), "free": free, "utilization": figures,
            "aspect_error": abs(aspect / ASPECT - 1), "problems": problems,
            "score": sum(figure - TARGET for figure in figures.values())}


def most_rows(cells, free_of, first, last):
    """The most rows that still hold the cells at the target or just above it."""
    best = None
    for count in range(first, last + 1):
        if utilization(cells, free_of(count)) < TARGET:
            break
        best = count
    return best


def search(cells):
    """Outlines that meet every limit, best first, at the widest channel that has any."""
    strip_first = math.ceil(PLL_REGION_HEIGHT / ROW - 1e-6)
    lane_first = sites(CACHE[0] + 2 * HALO + LANE_MARGIN_X) + 1
    for channel_sites in range(sites(CHANNEL_MAX), 0, -1):
        channel = channel_sites * SITE
        points = []
        for lane_sites in range(lane_first, sites(LANE_AREA_MAX / (2 * CACHE[1]))):
            lane_width = lane_sites * SITE
            die_width = LANES * lane_width + (LANES - 1) * channel
            if die_width * die_width / (ASPECT * (1 + ASPECT_TOLERANCE)) > DIE_AREA_MAX:
                break
            lane_rows = most_rows(cells["lane"], lambda count: lane_free_rows(lane_width, count * ROW),
                                  rows(2 * CACHE[1]), rows(LANE_AREA_MAX / lane_width))
            strip_rows = most_rows(cells["strip"], lambda count: strip_free_rows(lane_width, channel, count),
                                   strip_first, rows(die_width / ASPECT))
            if lane_rows is None or strip_rows is None:
                continue
            point = evaluate(cells, lane_width, lane_rows, channel, strip_rows)
            if not point["problems"]:
                points.append(point)
        if points:
            return sorted(points, key=lambda point: (point["score"], point["aspect_error"]))
    return []


# REPORT

def report(cells, point):
    lane_width, lane_rows = point["lane"]
    lane_height = lane_rows * ROW
    die_width, die_height = point["die"]
    channel = point["channel"]
    strip_rows = point["strip_rows"]
    strip = strip_rows * ROW
    print(f"channel {channel:.2f} um ({round(channel / SITE)} sites)")
    print(f"lane {lane_width:.2f} x {lane_height:.2f} um ({sites(lane_width)} sites, {lane_rows} rows), "
          f"{lane_width * lane_height:,.0f} um2 (at most {LANE_AREA_MAX:,.0f})")
    cut_sites, cut_rows = cache_cut()
    print(f"  core {lane_width - LANE_MARGIN_X:.2f} x {lane_height - LANE_MARGIN_Y:.2f} um, "
          f"less two caches each cutting {cut_sites * SITE:.2f} um x {cut_rows} rows "
          f"({cut_sites * SITE * cut_rows * ROW:,.0f} um2)")
    print(f"die {die_width:.2f} x {die_height:.2f} um ({sites(die_width)} sites, {strip_rows + lane_rows} rows), "
          f"aspect {die_width / die_height:.4f}, {die_width * die_height:,.0f} um2 (at most {DIE_AREA_MAX:,.0f})")
    print(f"south strip {strip_rows} rows ({strip:.2f} um), lanes at y {strip:.2f} um against the north edge, "
          f"lanes at x " + ", ".join(f"{index * (lane_width + channel):.2f}" for index in range(LANES)))

    # What each blocker takes out of the strip's rows, on its own
    _, blockers = strip_blockers(lane_width, channel, strip_rows)
    placed, _, pll_x = south_macros(die_width)
    full = free_row_area(die_width, strip_rows, [])
    print(f"south strip rows {full:,.0f} um2, of which cut:")
    at = {name: x for name, x, _, _ in placed}
    at["PLL region"] = pll_x - KEEPOUT
    for name, boxes in blockers.items():
        cut = full - free_row_area(die_width, strip_rows, boxes)
        place = f" at x {at[name]:.2f} um" if name in at else ""
        print(f"  {name}{place}: {cut:,.0f} um2")

    print()
    print(f"{'level':12} {'cells um2':>10} {'free um2':>10} {'at 54% um2':>10} utilization")
    for level, name in (("lane", "lane"), ("strip", "south strip")):
        print(f"{name:12} {cells[level]:10,.0f} {point['free'][level]:10,.0f} "
              f"{cells[level] * 100 / TARGET:10,.0f} {point['utilization'][level]:6.2f}%")
    for problem in point["problems"]:
        print(f"miss: {problem}")


def standard_cell_area(path, outputs):
    return sum(area for cell, (_, area) in unit_areas.read_report(path).items() if cell in outputs)


def main():
    parser = argparse.ArgumentParser(description="Outline of the lane and the top at the starting utilization")
    parser.add_argument("lane_report", help="cell report of the lane's synthesis")
    parser.add_argument("top_report", help="cell report of the top's synthesis")
    parser.add_argument("--lef", help="standard-cell LEF (default: the kit's)")
    parser.add_argument("--outline", nargs=4, type=float, metavar=("LANE_WIDTH", "LANE_HEIGHT", "CHANNEL", "SOUTH"),
                        help="report this outline (um) instead of searching")
    parser.add_argument("--alternatives", type=int, default=3, help="runners-up to list")
    args = parser.parse_args()
    try:
        outputs = unit_areas.read_lef_outputs(args.lef or unit_areas.default_lef())
        cells = {"lane": standard_cell_area(args.lane_report, outputs),
                 "strip": standard_cell_area(args.top_report, outputs)}
    except unit_areas.InputError as error:
        print(f"floorplan_size: {error}", file=sys.stderr)
        return 1
    if min(cells.values()) <= 0:
        print(f"floorplan_size: no standard cells in the lane or the top ({cells})", file=sys.stderr)
        return 1

    print(f"standard cells: lane {cells['lane']:,.0f} um2, top {cells['strip']:,.0f} um2, all in the south strip")
    print()

    if args.outline:
        lane_width, lane_height, channel, strip = args.outline
        point = evaluate(cells, lane_width, round(lane_height / ROW), channel, round(strip / ROW))
        point["problems"] += [f"{value:.2f} um is off the {pitch} um grid"
                              for value, pitch in ((lane_width, SITE), (channel, SITE), (lane_height, ROW),
                                                   (strip, ROW))
                              if abs(value / pitch - round(value / pitch)) > 1e-6]
        report(cells, point)
        return 1 if point["problems"] else 0

    points = search(cells)
    if not points:
        print(f"floorplan_size: no outline holds the lane and the strip at {TARGET:.0f}% or just above "
              "within the aspect, channel and area limits", file=sys.stderr)
        return 1
    report(cells, points[0])
    if args.alternatives > 0 and len(points) > 1:
        print()
        print(f"runners-up of {len(points)} outlines (lane, strip rows, die: lane, strip):")
        for point in points[1:1 + args.alternatives]:
            figures = point["utilization"]
            print(f"  {point['lane'][0]:.2f} x {point['lane'][1] * ROW:.2f}, {point['strip_rows']} rows, "
                  f"{point['die'][0]:.2f} x {point['die'][1]:.2f}: {figures['lane']:.2f}%, {figures['strip']:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
