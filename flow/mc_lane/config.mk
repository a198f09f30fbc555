export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = mc_lane
export PLATFORM = ihp-sg13g2

export SDC_FILE = $(PROJECT_DIR)/constraints/mc_lane.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CACHE = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CACHE).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CACHE).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(CACHE)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(CACHE)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(CACHE)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# FLOORPLAN
# Sizes from the frozen netlist inside the band of 54.0 to 55.0% (Ickworth-MC
# specification, Sizes).
export DIE_AREA = 0 0 630.72 1409.94
export CORE_AREA = 0.96 3.78 629.76 1406.16
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
# Pins from the table, FIRM from the floorplan on. The IO placement step
# erases FOOTPRINT_TCL, a floorplan setting, and still calls the pin placer,
# which then finds no pin to place.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/fixed_pins.tcl
export PIN_TABLE = $(PROJECT_DIR)/flow/mc_lane/pins.csv
# The platform adds its pad library to every stage when FOOTPRINT_TCL is
# set, and the GDS merge would take the pads in too.
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mc_lane/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/mc_lane/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/rough_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl

# CLOCK TREE
# Seven sinks a leaf, so that a spare flop can join any leaf (see the tree's
# arguments)
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_gate_copies.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repair after the tree aims above sign-off's bar of 0.15 ns, since the routed
# and extracted lane reads about 0.1 ns less than the tree stage's estimate.
export SETUP_SLACK_MARGIN = 0.2

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lane_edge.tcl

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
