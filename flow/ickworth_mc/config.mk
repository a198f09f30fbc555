export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = ickworth_mc
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(PROJECT_DIR)/constraints/ickworth_mc.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# LIBRARIES
# The lane enters as its abstract, timing views and GDS from the routed lane.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ROW_STORE = RM_IHPSG13_1P_256x64_c2_bm_bist
WCB = RM_IHPSG13_2P_256x32_c2_bm_bist
export LANE_VIEWS ?= $(PROJECT_DIR)/build/mc_lane/views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(ROW_STORE).lef $(SRAM_DIR)/lef/$(WCB).lef \
  $(PROJECT_DIR)/views/mc_pll.lef $(LANE_VIEWS)/mc_lane.lef
export LANE_GDS ?= $(PROJECT_DIR)/build/mc_lane/final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(ROW_STORE).gds $(SRAM_DIR)/gds/$(WCB).gds $(LANE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(ROW_STORE)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(WCB)_slow_1p08V_125C.lib $(PROJECT_DIR)/views/mc_pll_slow.lib $(LANE_VIEWS)/mc_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(ROW_STORE)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(WCB)_fast_1p32V_m55C.lib $(PROJECT_DIR)/views/mc_pll_fast.lib $(LANE_VIEWS)/mc_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(ROW_STORE)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(WCB)_typ_1p20V_25C.lib $(PROJECT_DIR)/views/mc_pll_typ.lib $(LANE_VIEWS)/mc_lane_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# FLOORPLAN
# Sizes from the frozen netlists inside the band of 54.0 to 55.0% (Ickworth-MC
# specification, Sizes).
export DIE_AREA = 0 0 2642.40 1746.36
export CORE_AREA = 0 0 2642.40 1746.36
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
# Pins from the table, FIRM from the floorplan on. The IO placement step
# erases FOOTPRINT_TCL, a floorplan setting, and still calls the pin placer,
# which then finds no pin to place.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/fixed_pins.tcl
export PIN_TABLE = $(PROJECT_DIR)/flow/ickworth_mc/pins.csv
# The platform adds its pad library to every stage when FOOTPRINT_TCL is
# set, and the GDS merge would take the pads in too.
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/ickworth_mc/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_DIR)/flow/ickworth_mc/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/ickworth_mc/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/ickworth_mc/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/rough_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/ickworth_mc/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/ickworth_mc/post_place.tcl
export GPL_TIMING_DRIVEN = 1

# CLOCK TREE
# Own trunk and taps, reset and scan enable trees before the tree builder,
# then taps balanced, SRAMs and clk_out joined to the register tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/top_clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top_post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repair after the tree aims above sign-off's bar of 0.15 ns. In release 1.4 the
# long wires from the write buffers to the AXI registers lost 0.3 ns between
# the tree and the routed top (record Top setup loss).
export SETUP_SLACK_MARGIN = 0.2
export SKIP_REPORT_METRICS = 1

# ROUTING
# Layer reservations and the diodes at the lanes' edges before global routing.
# The global router still leaves some overflow on Metal3 and Metal5 in the
# bands over the write-combining buffers, which detailed routing clears.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/top_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The router's own repair after the global route buffered for a margin that
# the repair after the tree already holds, and its buffers took the route
# from 215 to 519 tracks over before it recovered to 140. The ECO on the
# extracted wires mends what the route leaves.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
