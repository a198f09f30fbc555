include tools/tools.mk
include eco/base.mk

PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
COMMON_RTL = rtl/common/clock_gate.sv rtl/common/clock_mux.sv rtl/common/sync_2ff.sv \
  rtl/common/sram_1p_256x32.sv rtl/common/sram_1p_256x64.sv rtl/common/sram_2p_256x32.sv
RTL_PACKAGE ?= rtl/common/mc_pkg.sv
VIEW_CORNERS = slow typ fast
CELLS_slow = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
CELLS_typ = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
CELLS_fast = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_TAG_slow = slow_1p08V_125C
SRAM_TAG_typ = typ_1p20V_25C
SRAM_TAG_fast = fast_1p32V_m55C

# CONTENT STAMPS
# A stage depends on a stamp of its source inputs, which is rewritten only
# when their content changes (scripts/content_stamp.py), so a checkout laid
# anew, with new file dates, redoes no stage whose inputs are unchanged.
STAMPS ?= build/stamps
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	+@$(PYTHON) scripts/content_stamp.py $$@ $(2)

endef
.PHONY: FORCE
FORCE:

# The stock flow takes the synthesized netlist as its own first result. Make
# is told to leave that file alone, so it can't see a new one either, and each
# run starts from a clean folder.
define place_level
	rm -rf $(1)/results $(1)/logs $(1)/reports $(1)/objects
	mkdir -p $(1)/results/ihp-sg13g2/$(2)/base
	cp $(1)/synth/synth.v $(1)/results/ihp-sg13g2/$(2)/base/1_2_yosys.v
	cp constraints/$(2).sdc $(1)/results/ihp-sg13g2/$(2)/base/1_2_yosys.sdc
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/$(1) \
	  -o $(CURDIR)/$(1)/results/ihp-sg13g2/$(2)/base/1_2_yosys.v \
	  -o $(CURDIR)/$(1)/results/ihp-sg13g2/$(2)/base/1_2_yosys.sdc $(3) place
endef

define report_level
	REPORT_ODB=$(1)/results/ihp-sg13g2/$(2)/base/3_place.odb REPORT_DEF=$(1)/3_place.def \
	  REPORT_SDC=constraints/$(2).sdc REPORT_DIR=$(1)/reports \
	  REPORT_SLOW="$(CELLS_slow) $(3)" REPORT_FAST="$(CELLS_fast) $(4)" \
	  $(PNR_RUN) flow/report_place.tcl
endef

# LANE
LANE_RTL ?= $(sort $(wildcard rtl/lane/*.sv))
LANE_BUILD ?= build/mc_lane
LANE_CONSTRAINTS = constraints/mc_lane.sdc constraints/mc_lane_budgets.tcl
LANE_PLACED = $(LANE_BUILD)/results/ihp-sg13g2/mc_lane/base/3_place.odb
LANE_CACHE = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
LANE_PLACED_VIEWS = $(LANE_BUILD)/views_placed/mc_lane.lef \
  $(foreach corner,$(VIEW_CORNERS),$(LANE_BUILD)/views_placed/mc_lane_$(corner).lib)

# The top reads the routed lane's views and mean clock latency (lane_backend.mk),
# which the lane's final stage writes into views/.
LANE_FINAL_VIEWS = $(LANE_BUILD)/views/final.done
LANE_LATENCY = $(LANE_BUILD)/views/mc_lane_slow.latency

# The top's flow reads the lane's budget views instead, which put the lane's
# port budgets at its pins, so that the top closes to them (lane_backend.mk).
LANE_BUDGET_VIEWS = $(LANE_BUILD)/budget_views
LANE_BUDGET_DONE = $(LANE_BUDGET_VIEWS)/views.done

.PHONY: lane-synth lane-place lane-views
lane-synth: $(LANE_BUILD)/synth/synth.v
lane-place: $(LANE_PLACED)
lane-views: $(LANE_PLACED_VIEWS)

PLACE_SCRIPTS = flow/tracks.tcl flow/fastroute.tcl flow/fixed_pins.tcl flow/rough_place.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/scan.tcl flow/spares.tcl flow/report_place.tcl
$(eval $(call content_stamp,lane-synth,$(RTL_PACKAGE) $(COMMON_RTL) $(LANE_RTL) $(LANE_CONSTRAINTS) tools/synth.tcl))
$(eval $(call content_stamp,lane-place,flow/mc_lane/config.mk flow/mc_lane/pins.csv $(wildcard flow/mc_lane/*.tcl) \
  $(PLACE_SCRIPTS) flow/tapcell.tcl $(LANE_CONSTRAINTS)))
$(eval $(call content_stamp,lane-views,flow/write_views.tcl $(LANE_CONSTRAINTS)))

$(LANE_BUILD)/synth/synth.v: $(STAMPS)/lane-synth.sha
	$(SYNTHESIZE) top mc_lane out $(LANE_BUILD)/synth sdc constraints/mc_lane.sdc resets rst_n gating 1 \
	  sources "$(RTL_PACKAGE) $(COMMON_RTL) $(LANE_RTL)" \
	  liberty "$(LANE_CACHE)_slow_1p08V_125C.lib" \
	  lef "$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

$(LANE_PLACED): $(LANE_BUILD)/synth/synth.v $(STAMPS)/lane-place.sha
	$(call place_level,$(LANE_BUILD),mc_lane)
	$(call report_level,$(LANE_BUILD),mc_lane,$(LANE_CACHE)_$(SRAM_TAG_slow).lib,$(LANE_CACHE)_$(SRAM_TAG_fast).lib)

# Views of the placed lane, in a folder of their own, for a look at the top
# before the lane is routed. Each corner is written in a session of its own,
# because with several loaded the fast view would take the slow
# clock-to-output.
define lane_view
	VIEWS_CORNER=$(1) VIEWS_DESIGN=mc_lane VIEWS_DIR=$(LANE_BUILD)/views_placed VIEWS_ODB=$(LANE_PLACED) \
	  VIEWS_SDC=constraints/mc_lane.sdc VIEWS_LIBS="$(CELLS_$(1)) $(LANE_CACHE)_$(SRAM_TAG_$(1)).lib" \
	  $(PNR_RUN) flow/write_views.tcl

endef

$(LANE_PLACED_VIEWS) &: $(LANE_PLACED) $(STAMPS)/lane-views.sha
	$(foreach corner,$(VIEW_CORNERS),$(call lane_view,$(corner)))

# TOP
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_BUILD ?= build/ickworth_mc
TOP_PLACED = $(TOP_BUILD)/results/ihp-sg13g2/ickworth_mc/base/3_place.odb
ROW_STORE = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
WCB = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACROS_slow = $(ROW_STORE)_$(SRAM_TAG_slow).lib $(WCB)_$(SRAM_TAG_slow).lib views/mc_pll_slow.lib $(LANE_BUILD)/views/mc_lane_slow.lib
TOP_MACROS_fast = $(ROW_STORE)_$(SRAM_TAG_fast).lib $(WCB)_$(SRAM_TAG_fast).lib views/mc_pll_fast.lib $(LANE_BUILD)/views/mc_lane_fast.lib
TOP_FLOW_MACROS_slow = $(filter-out $(LANE_BUILD)/views/%,$(TOP_MACROS_slow)) $(LANE_BUDGET_VIEWS)/mc_lane_slow.lib
TOP_FLOW_MACROS_fast = $(filter-out $(LANE_BUILD)/views/%,$(TOP_MACROS_fast)) $(LANE_BUDGET_VIEWS)/mc_lane_fast.lib

.PHONY: top-synth top-place
top-synth: $(TOP_BUILD)/synth/synth.v
top-place: $(TOP_PLACED)

$(eval $(call content_stamp,top-synth,$(RTL_PACKAGE) $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) \
  constraints/ickworth_mc.sdc tools/synth.tcl $(wildcard views/mc_pll*)))
$(eval $(call content_stamp,top-place,flow/ickworth_mc/config.mk flow/ickworth_mc/pins.csv \
  $(wildcard flow/ickworth_mc/*.tcl) $(PLACE_SCRIPTS) constraints/ickworth_mc.sdc))

$(TOP_BUILD)/synth/synth.v: $(STAMPS)/top-synth.sha $(LANE_BUDGET_DONE)
	$(SYNTHESIZE) top ickworth_mc out $(TOP_BUILD)/synth sdc constraints/ickworth_mc.sdc \
	  resets "core_rst_n ring_rst_n" blackboxes "mc_pll mc_lane" \
	  sources "$(RTL_PACKAGE) $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL)" liberty "$(TOP_FLOW_MACROS_slow)" \
	  lef "$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef views/mc_pll.lef $(LANE_BUILD)/views/mc_lane.lef"

$(TOP_PLACED): $(TOP_BUILD)/synth/synth.v $(STAMPS)/top-place.sha
	$(call place_level,$(TOP_BUILD),ickworth_mc,LANE_VIEWS=$(CURDIR)/$(LANE_BUDGET_VIEWS))
	$(call report_level,$(TOP_BUILD),ickworth_mc,$(TOP_MACROS_slow),$(TOP_MACROS_fast))

# TIMING BY MODE
# The placement reports above use the flow's own mode. These time the placed
# levels in the sign-off modes, each in a session of its own.
define mode_report
	SIGNOFF_MODE=$(5) REPORT_ODB=$(1)/results/ihp-sg13g2/$(2)/base/3_place.odb REPORT_DEF=$(1)/3_place.def \
	  REPORT_SDC=constraints/$(2).sdc REPORT_DIR=$(1)/reports/$(5) \
	  REPORT_SLOW="$(CELLS_slow) $(3)" REPORT_FAST="$(CELLS_fast) $(4)" \
	  $(PNR_RUN) flow/report_place.tcl

endef

.PHONY: lane-modes top-modes
lane-modes: $(LANE_PLACED)
	$(foreach mode,func shift,$(call mode_report,$(LANE_BUILD),mc_lane,$(LANE_CACHE)_$(SRAM_TAG_slow).lib,$(LANE_CACHE)_$(SRAM_TAG_fast).lib,$(mode)))

top-modes: $(TOP_PLACED)
	$(foreach mode,func shift,$(call mode_report,$(TOP_BUILD),ickworth_mc,$(TOP_MACROS_slow),$(TOP_MACROS_fast),$(mode)))

# FLOORPLAN JUDGEMENT
# A global route of the placed top, before the clock tree, with the flow's
# routing hook, for judging a floorplan at placement.
.PHONY: top-place-grt
top-place-grt: $(TOP_PLACED)
	REPORT_ODB=$(TOP_PLACED) REPORT_SDC=constraints/ickworth_mc.sdc REPORT_DIR=$(TOP_BUILD)/reports/place_grt \
	  REPORT_SLOW="$(CELLS_slow) $(TOP_MACROS_slow)" REPORT_FAST="$(CELLS_fast) $(TOP_MACROS_fast)" \
	  FASTROUTE_TCL=flow/fastroute.tcl GLOBAL_ROUTE_HOOK=flow/top_global_route.tcl \
	  $(PNR_RUN) flow/place_global_route.tcl > $(TOP_BUILD)/reports/place_grt.log
	grep -E -A9 'GRT-0096' $(TOP_BUILD)/reports/place_grt.log
	head -2 $(TOP_BUILD)/reports/place_grt/timing.rpt

# PICTURES
# Drawn from the placed DEF by KLayout, cells coloured by unit.
SRAM_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(eval $(call content_stamp,picture,flow/picture.py))

.PHONY: pictures
pictures: runs/ickworth_mc_place.png runs/mc_lane_place.png

runs/mc_lane_place.png: $(LANE_PLACED) $(STAMPS)/picture.sha
	PICTURE_LEFS="$(SRAM_LEFS)" PICTURE_DEF=$(LANE_BUILD)/3_place.def PICTURE_WIDTH=240 PICTURE_PNG=$@ \
	  klayout -zz -r flow/picture.py

runs/ickworth_mc_place.png: $(TOP_PLACED) $(STAMPS)/picture.sha
	PICTURE_LEFS="$(SRAM_LEFS) views/mc_pll.lef $(LANE_BUILD)/views/mc_lane.lef" PICTURE_DEF=$(TOP_BUILD)/3_place.def \
	  PICTURE_WIDTH=600 PICTURE_PNG=$@ klayout -zz -r flow/picture.py

-include flow/lane_backend.mk
-include flow/checks.mk
-include flow/scan.mk
-include flow/top_backend.mk
-include flow/function_eco.mk
