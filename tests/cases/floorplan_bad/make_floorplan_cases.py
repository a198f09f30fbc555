#!/usr/bin/env python3
import math
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

FLOP = ("sg13g2_sdfrbpq_1", 16.8)
BUFFER = ("sg13g2_buf_1", 1.92)
NAND = ("sg13g2_nand2_1", 1.92)
LATCH = ("sg13g2_dlhq_1", 8.16)
ROW_HEIGHT = 3.78
SITE = 0.48
UTILIZATION = 0.545  # inside the check's 54 to 55 % band
SPARSE = 0.50         # below the band
DENSE = 0.563         # above it, as the lane of release 1.1 with its corridors

LANE_SIZE = (628.80, 1417.50)
LANE_CORE = (0.96, 627.84, 374 * ROW_HEIGHT)  # west, east, top
CACHE = ("RM_IHPSG13_1P_256x32_c2_bm_bist", 416.64, 118.78)
HALO = 10.0  # rows stop this far short of a macro
CHANNEL = 39.84
SOUTH_STRIP = 343.98
DIE_SIZE = (4 * LANE_SIZE[0] + 3 * CHANNEL, SOUTH_STRIP + LANE_SIZE[1])
PLL_SIZE = (180.0, 150.0)
PLL_PINS = ["REF", "EN", "CLKOUT", "LOCK"]
PLL_PIN_Y = 40.0
PLL_PIN_PITCH = 4.0
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def dbu(value):
    return round(value * 1000)


def rect(x0, y0, x1, y1):
    return f"( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} )"


class Def:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.rows = []
        self.components = []
        self.pins = []
        self.blockages = []
        self.nets = {}
        self.regions = []
        self.groups = []

    def row(self, x, y, sites, orient=None):
        orient = orient or ("N" if len(self.rows) % 2 == 0 else "FS")
        self.rows.append(f"ROW ROW_{len(self.rows)} CoreSite {dbu(x)} {dbu(y)} {orient} DO {sites} BY 1 STEP 480 0 ;")

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")

    def pin(self, name, edge, position, layer, direction="INPUT", use="SIGNAL"):
        if edge == "north":
            x, y, shape = position, self.height - 0.36, (-0.1, -0.36, 0.1, 0.36)
        elif edge == "south":
            x, y, shape = position, 0.36, (-0.1, -0.36, 0.1, 0.36)
        else:
            x, y, shape = 0.36, position, (-0.36, -0.1, 0.36, 0.1)
        special = "" if use == "SIGNAL" else " + SPECIAL"
        self.pins.append(f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}"
                         f" + LAYER {layer} {rect(*shape)} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        if use == "SIGNAL":
            self.connect(name, "PIN", name)

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append(f"( {instance} {pin} )")

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;"]
        lines += self.rows
        for keyword, entries in (("REGIONS", self.regions), ("COMPONENTS", self.components), ("PINS", self.pins),
                                 ("BLOCKAGES", self.blockages)):
            if entries:
                lines += [f"{keyword} {len(entries)} ;"] + entries + [f"END {keyword}"]
        lines.append(f"NETS {len(self.nets)} ;")
        for net, pins in self.nets.items():
            lines.append(f"    - {net} {' '.join(pins)} ;")
        lines.append("END NETS")
        if self.groups:
            lines += [f"GROUPS {len(self.groups)} ;"] + self.groups + ["END GROUPS"]
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def sites_for(area, rows, utilization=UTILIZATION):
    return round(area / (utilization * rows * SITE * ROW_HEIGHT))


# LANE

def grid_row(design, k, west, east):
    design.row(west, k * ROW_HEIGHT, round((east - west) / SITE), "N" if k % 2 else "FS")


def cache_box(x, y, orient):
    _, length, depth = CACHE
    width, height = (depth, length) if orient in ("W", "E", "FW", "FE") else (length, depth)
    return (x, y, x + width, y + height)


def on_sites(value, west, rounding):
    return west + rounding(round((value - west) / SITE, 6)) * SITE


def lane(stitched=True, open_chain=None, block_edge="south", fill=UTILIZATION, west_orient="W", east_orient="FW",
         west_shift=0.0, east_drop=0.0, fence=False):
    design = Def("mc_lane", *LANE_SIZE)
    west, east, top = LANE_CORE
    master, length, depth = CACHE

    # Caches turned against the side edges at the north end, the east one mirrored
    cache_y = math.floor(round((top - length) / ROW_HEIGHT, 6)) * ROW_HEIGHT
    east_x = on_sites(east - depth, west, math.floor)
    caches = [("u_cache_ref.u_ram.u_macro", west + west_shift, cache_y, west_orient),
              ("u_cache_bg.u_ram.u_macro", east_x, cache_y - east_drop, east_orient)]
    boxes = []
    for name, x, y, orient in caches:
        design.component(name, master, x, y, orient, "FIXED")
        boxes.append(cache_box(x, y, orient))

    for index, name in enumerate(["rsd_valid", "rsd_data[0]"]):
        design.pin(name, "south", 160 + 2 * index, "Metal2")
    design.pin("rsd_ready", "south", 170, "Metal2", "OUTPUT")
    for index, name in enumerate(["blk_valid", "blk_data[0]"]):
        design.pin(name, block_edge, 180 + 2 * index, "Metal2")
    design.pin("blk_ready", block_edge, 190, "Metal2", "OUTPUT")
    south = ["clk", "rst_n", "fill_valid", "fill_data[0]", "miss_ready", "pix_ready", "scan_en"]
    for index, name in enumerate(south):
        design.pin(name, "south", 200 + 2 * index, "Metal2")
    for index, name in enumerate(["fill_credit[0]", "miss_valid", "pix_valid"]):
        design.pin(name, "south", 230 + 2 * index, "Metal2", "OUTPUT")
    for k in range(4):
        design.pin(f"scan_in[{k}]", "south", 250 + 4 * k, "Metal2")
        design.pin(f"scan_out[{k}]", "south", 252 + 4 * k, "Metal2", "OUTPUT")

    # Twelve scan flops in two rows, three a chain, with a buffer inside chain 0
    cell_area = 12 * FLOP[1] * ROW_HEIGHT + BUFFER[1] * ROW_HEIGHT
    sites = sites_for(cell_area, 2, fill)
    for row in range(2):
        design.row(west, ROW_HEIGHT * (row + 1), sites)
    for k in range(4):
        for position in range(3):
            index = 3 * k + position
            name = f"u_tag_store.entry_q\\[{index}\\]$_DFF_PN0_"
            design.component(name, FLOP[0], west + (index % 6) * FLOP[1], ROW_HEIGHT * (index // 6 + 1))
            design.connect("scan_en", name, "SCE")
            if not stitched:
                continue
            source = f"scan_in[{k}]" if position == 0 else f"scan_q_{k}_{position - 1}"
            if k == 0 and position == 1:
                design.connect(source, "u_scan_buffer", "A")
                source = "scan_buffered"
                design.connect(source, "u_scan_buffer", "X")
            if open_chain != (k, position):
                design.connect(source, name, "SCD")
            design.connect(f"scan_q_{k}_{position}" if position < 2 else f"scan_out[{k}]", name, "Q")
    design.component("u_scan_buffer", BUFFER[0], west + 6 * FLOP[1], ROW_HEIGHT)

    # One row across the core under the caches, and the top row between them,
    # which stops 10 um short of each cache that reaches it
    top_row = round(top / ROW_HEIGHT) - 1
    reaching = [box[1] - HALO < top and box[3] + HALO > top_row * ROW_HEIGHT for box in boxes]
    start = on_sites(boxes[0][2] + HALO, west, math.ceil) if reaching[0] else west
    end = on_sites(boxes[1][0] - HALO, west, math.floor) if reaching[1] else east
    for unit, k, first, last in (("u_win_walk", 200, west, east), ("u_blk_queue", top_row, start, end)):
        grid_row(design, k, first, last)
        for index in range(round(fill * (last - first) / NAND[1])):
            design.component(f"{unit}.nand_{index}", NAND[0], first + index * NAND[1], k * ROW_HEIGHT)

    # Rows fenced for a group of ties, which the utilization leaves out
    if fence:
        fence_box = (200.16, 100 * ROW_HEIGHT, 300.0, 102 * ROW_HEIGHT)
        design.regions.append(f"    - tie_fence {rect(*fence_box)} + TYPE FENCE ;")
        for k in (100, 101):
            grid_row(design, k, fence_box[0], fence_box[2])
        ties = []
        for index in range(4):
            name = f"u_tag_store.tie_{index}"
            design.component(name, "sg13g2_tielo", fence_box[0] + 20 * index, 100 * ROW_HEIGHT, "FS")
            ties.append(name)
        design.groups.append(f"    - tie_fence {' '.join(ties)} + REGION tie_fence ;")
    return design.text()


# TOP

def abstracts():
    lane_width, lane_height = LANE_SIZE
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO mc_lane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {lane_width} BY {lane_height} ;"]
    for k in range(4):
        for index, (name, direction) in enumerate(((f"scan_in[{k}]", "INPUT"), (f"scan_out[{k}]", "OUTPUT"))):
            x = 100 + 8 * k + 4 * index
            lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER Metal2 ;", f"        RECT {x} 0 {x + 0.2} 0.72 ;", "    END", f"  END {name}"]
    lines += ["END mc_lane", "", "MACRO mc_pll", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
              f"  SIZE {PLL_SIZE[0]} BY {PLL_SIZE[1]} ;"]
    for index, name in enumerate(PLL_PINS):
        y = PLL_PIN_Y + PLL_PIN_PITCH * index
        direction = "OUTPUT" if name in ("CLKOUT", "LOCK") else "INPUT"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT"]
        for layer in ("Metal2", "Metal3"):
            lines += [f"      LAYER {layer} ;", f"        RECT 0 {y - 0.25} 1 {y + 0.25} ;"]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS"]
    for layer in KEEPOUT_LAYERS:
        start = 1.5 if layer in ("Metal2", "Metal3") else 0
        lines += [f"    LAYER {layer} ;", f"      RECT {start} 0 {PLL_SIZE[0]} {PLL_SIZE[1]} ;"]
    lines += ["  END", "END mc_pll", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def top(intruder=False, south_fill=UTILIZATION, row_store_orient="FS", ring_y=60.0,
        syntax_x=1980.0, lane_drop=0.0, edge_gap=0.0, open_layer=None, access_overrun=0.0):
    design = Def("ickworth_mc", DIE_SIZE[0] + 2 * edge_gap, DIE_SIZE[1])
    lane_width = LANE_SIZE[0]
    lane_y = SOUTH_STRIP - lane_drop
    for index in range(4):
        design.component(f"u_lane{index}", "mc_lane", edge_gap + index * (lane_width + CHANNEL), lane_y, "N", "FIXED")

    # South edge macros, pins facing the strip, with 20 um between them
    design.component("u_wcb_dec.u_ram.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", 120, 0, "FS", "FIXED")
    design.component("u_wcb_bg.u_ram.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", 842.88, 0, "FS", "FIXED")
    design.component("u_mv_pred.u_row_store.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 1565.76, 0,
                     row_store_orient, "FIXED")
    pll_x, pll_y = design.width - 30 - PLL_SIZE[0], 30.0
    design.component("u_pll", "mc_pll", pll_x, pll_y, "N", "FIXED")

    # Keep-out ring with an opening on Metal2 and Metal3 in front of the PLL pins
    ring = (pll_x - 30, pll_y - 30, pll_x + PLL_SIZE[0] + 30, pll_y + PLL_SIZE[1] + 30)
    window = (ring[0], pll_y + PLL_PIN_Y - 4.25, pll_x + 5.0,
              pll_y + PLL_PIN_Y + PLL_PIN_PITCH * (len(PLL_PINS) - 1) + 4.25)
    design.blockages.append(f"    - PLACEMENT RECT {rect(*ring)} ;")
    for layer in KEEPOUT_LAYERS:
        if layer == open_layer:
            continue
        if layer in ("Metal2", "Metal3"):
            window_top = window[3] + (access_overrun if layer == "Metal2" else 0.0)
            pieces = [(ring[0], ring[1], ring[2], window[1]), (ring[0], window_top, ring[2], ring[3]),
                      (window[2], window[1], ring[2], window_top)]
        else:
            pieces = [ring]
        design.blockages.append(f"    - LAYER {layer} " + " ".join(f"RECT {rect(*piece)}" for piece in pieces) + " ;")

    # North pins over their channels: syntax between lanes 2 and 3, residuals between lanes 1 and 2
    for index, name in enumerate(["syn_valid", "syn_data[0]"]):
        design.pin(name, "north", syntax_x + 2 * index, "Metal2")
    design.pin("syn_ready", "north", 1986, "Metal2", "OUTPUT")
    for index, name in enumerate(["res_valid", "res_data[0]"]):
        design.pin(name, "north", 1310 + 2 * index, "Metal2")
    design.pin("res_ready", "north", 1316, "Metal2", "OUTPUT")

    west = ["axr_arready", "axr_rdata[0]", "axw_awready", "axw_bresp[0]", "core_rst_n"]
    for index, name in enumerate(west):
        design.pin(name, "west", 20 + 2 * index, "Metal3" if index % 2 else "Metal5")
    for index, name in enumerate(["axr_arvalid", "axw_awvalid", "clk_out"]):
        design.pin(name, "west", 40 + 2 * index, "Metal3", "OUTPUT")
    for index, name in enumerate(["ring_clk", "ring_rst_n", "ring_in_valid"]):
        design.pin(name, "west", ring_y + 2 * index, "Metal3" if index % 2 else "Metal5")
    design.pin("ring_out_valid", "west", ring_y + 8, "Metal3", "OUTPUT")
    design.pin("ref_clk", "south", design.width - 285, "Metal2")
    design.pin("VDDA", "south", design.width - 311.6, "TopMetal2", "INOUT", "POWER")
    design.pin("VSSA", "south", design.width - 291.6, "TopMetal2", "INOUT", "GROUND")
    design.pin("test_mode", "south", 10, "Metal2")
    design.pin("scan_en", "south", 12, "Metal2")
    for k in range(16):
        design.pin(f"scan_in[{k}]", "south", 14 + 4 * k, "Metal2")
        design.pin(f"scan_out[{k}]", "south", 16 + 4 * k, "Metal2", "OUTPUT")

    # South strip: the top segments of the 16 chains, with a lockup latch in chain 0
    south_area = 16 * FLOP[1] * ROW_HEIGHT + LATCH[1] * ROW_HEIGHT
    sites = sites_for(south_area, 2, south_fill)
    south_x, south_y = 1560, 150
    for row in range(2):
        design.row(south_x, south_y + ROW_HEIGHT * row, sites)
    for k in range(16):
        name = f"u_axi_rd.q\\[{k}\\]"
        design.component(name, FLOP[0], south_x + (k % 8) * FLOP[1], south_y + ROW_HEIGHT * (k // 8))
        design.connect(f"scan_in[{k}]", name, "SCD")
        lane_name = f"u_lane{k // 4}"
        if k == 0:
            design.connect("scan_head_0", name, "Q")
            design.connect("scan_head_0", "u_scan_lockup", "D")
            design.connect("scan_segment_0", "u_scan_lockup", "Q")
        else:
            design.connect(f"scan_segment_{k}", name, "Q")
        design.connect(f"scan_segment_{k}", lane_name, f"scan_in[{k % 4}]")
        design.connect(f"scan_out[{k}]", lane_name, f"scan_out[{k % 4}]")
    design.component("u_scan_lockup", LATCH[0], south_x + 8 * FLOP[1], south_y)

    if intruder:
        design.component("u_clk_rst.core_mux_buffer", BUFFER[0], pll_x - 20, pll_y + 60)
    return design.text()


def truncated(text):
    lines = text.splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    return "".join(lines[:start + 6])


CONFIG = """export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = {top}
"""

README = """Generated by tests/cases/floorplan_bad/make_floorplan_cases.py (python3 tests/cases/floorplan_bad/make_floorplan_cases.py from the repository root); do not edit.

The generator also writes good layouts of both levels, which the test keeps in a scratch folder. They follow the flow's floorplan. At the top four lanes stand against the north edge with one south strip below them. In the lane both caches are turned and stand against the side edges of the core at its north end, the west one (u_cache_ref) in R90 with its pins facing east and the east one (u_cache_bg) mirrored in MXR90 with its pins facing west. Rows stop 10 um short of each cache. A further good lane has two rows fenced for a group of tie cells. Each case here differs from a good layout in one fault and fails exactly one item of scripts/check_floorplan.py, but for the truncated files, which fail every item that reads the layout.

- lane_cache_r0.def: the west cache is in R0, its pins facing south.
- lane_east_cache_r90.def: the east cache is in R90 like the west one instead of mirrored, its pins facing east, away from the centre line.
- lane_east_cache_low.def: the east cache stands one row lower than the west one, 6.72 um under the core's top.
- lane_cache_off_edge.def: the west cache stands 20 um off the west core edge.
- lane_chain_open.def: chain 2 is open after its first flop.
- lane_block_north.def: the block descriptor pins are on the north edge.
- lane_dense.def: the lane's rows are filled to 56.3%, as in the lane of release 1.1.
- lane_truncated.def, top_truncated.def: the file ends inside NETS.
- top_keepout.def: a buffer stands in the PLL keep-out.
- top_keepout_metal4.def: the keep-out has no Metal4 blockage.
- top_keepout_metal2_gap.def: the Metal2 opening at the PLL pins reaches 6 um above the pin access.
- top_south_sparse.def: the south strip, which holds every free row of the top, is filled to 50%.
- top_row_store_r0.def: the row store is in R0, its pins facing the south edge.
- top_ring_high.def: the ring pins are on the west edge beside lane 0, above the south strip.
- top_syntax_over_lane.def: two syntax pins stand over lane 2 instead of the channel between lanes 2 and 3.
- top_lanes_low.def: the lanes stand two rows below the north edge.
- top_lanes_narrow.def: the die is 19.2 um wider than the lanes and channels, which stand 9.6 um from the west and east edges.
- config_topmetal.mk: the router may use TopMetal1 for signals.
"""

CASES = {
    "README.txt": lambda: README,
    "lane_cache_r0.def": lambda: lane(west_orient="N"),
    "lane_east_cache_r90.def": lambda: lane(east_orient="W"),
    "lane_east_cache_low.def": lambda: lane(east_drop=ROW_HEIGHT),
    "lane_cache_off_edge.def": lambda: lane(west_shift=20.0),
    "lane_chain_open.def": lambda: lane(open_chain=(2, 1)),
    "lane_truncated.def": lambda: truncated(lane()),
    "top_keepout.def": lambda: top(intruder=True),
    "top_keepout_metal4.def": lambda: top(open_layer="Metal4"),
    "top_keepout_metal2_gap.def": lambda: top(access_overrun=6.0),
    "top_south_sparse.def": lambda: top(south_fill=SPARSE),
    "top_row_store_r0.def": lambda: top(row_store_orient="N"),
    "top_ring_high.def": lambda: top(ring_y=SOUTH_STRIP + 10),
    "top_syntax_over_lane.def": lambda: top(syntax_x=1900.0),
    "top_lanes_low.def": lambda: top(lane_drop=2 * ROW_HEIGHT),
    "top_lanes_narrow.def": lambda: top(edge_gap=20 * SITE),
    "lane_block_north.def": lambda: lane(block_edge="north"),
    "lane_dense.def": lambda: lane(fill=DENSE),
    "top_truncated.def": lambda: truncated(top()),
    "abstracts.lef": abstracts,
    "config.mk": lambda: CONFIG.format(top="Metal5"),
    "config_topmetal.mk": lambda: CONFIG.format(top="TopMetal1"),
}

GOOD = {
    "lane.def": lane,
    "lane_unstitched.def": lambda: lane(stitched=False),
    "lane_fenced.def": lambda: lane(fence=True),
    "top.def": top,
}


def write(folder, cases):
    folder = Path(folder)
    for name, make in cases.items():
        (folder / name).write_text(make())


if __name__ == "__main__":
    write(sys.argv[1] if len(sys.argv) > 1 else HERE, CASES)
