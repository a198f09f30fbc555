# LANE BACK END
# Clock tree to GDS on the placed lane, in the stock flow's stages. Each
# stage keeps its database, so a change reruns only the stages after it.
LANE_RESULTS = $(LANE_BUILD)/results/ihp-sg13g2/mc_lane/base
LANE_STAGE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mc_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_BUILD)
LANE_CTS = $(LANE_RESULTS)/4_cts.odb
LANE_GRT = $(LANE_RESULTS)/5_1_grt.odb
LANE_ROUTED = $(LANE_RESULTS)/5_route.odb
LANE_ECO = $(LANE_RESULTS)/6_1_fill.odb
LANE_FINISHED = $(LANE_RESULTS)/6_final.odb
LANE_FINAL = $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds
LANE_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(eval $(call content_stamp,lane-cts,flow/clock_gate_copies.tcl flow/post_cts.tcl $(LANE_CONSTRAINTS)))
$(eval $(call content_stamp,lane-grt,flow/lane_edge.tcl flow/fastroute.tcl))
$(eval $(call content_stamp,lane-eco,flow/lane_eco.tcl flow/cut_resistance.tcl))
$(eval $(call content_stamp,lane-stream,flow/lane_stream.py))
$(eval $(call content_stamp,lane-final-views,flow/lane_views.tcl flow/lane_extract.tcl flow/extract.tcl flow/extract_layout.tcl flow/cut_resistance.tcl \
  $(LANE_CONSTRAINTS)))
$(eval $(call content_stamp,lane-latency,flow/lane_latency.tcl $(LANE_CONSTRAINTS)))

.PHONY: lane-cts lane-grt lane-route lane-eco lane-final lane-final-views lane-picture
lane-cts: $(LANE_CTS)
lane-grt: $(LANE_GRT)
lane-route: $(LANE_ROUTED)
lane-eco: $(LANE_ECO)
lane-final: $(LANE_FINAL) $(LANE_FINAL_VIEWS) $(LANE_LATENCY) $(LANE_LATENCY_FAST) $(LANE_BUDGET_DONE)
lane-final-views: $(LANE_FINAL_VIEWS)
lane-picture: runs/mc_lane_route.png

# CLOCK TREE
# The tree's arguments are the layout tool's own (tools.mk).
$(LANE_CTS): $(LANE_PLACED) $(STAMPS)/lane-cts.sha
	CTS_ARGS="$(LANE_CTS_ARGS)" $(LANE_STAGE) do-cts

# ROUTING
$(LANE_GRT): $(LANE_CTS) $(STAMPS)/lane-grt.sha
	$(LANE_STAGE) do-grt

$(LANE_ROUTED): $(LANE_GRT)
	$(LANE_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# Mends what still fails on the extracted wires, and hold under the flow's
# own margin. Its result stands in for the stock flow's metal fill, so the
# final stage reads it.
LANE_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/mc_lane/config.mk)
# Setup is mended to 0.1 ns on the extracted wires, where sign-off read 0.05 ns
# more than this stage in release 1.4.2.
LANE_ECO_SETUP_MARGIN = 0.1
$(LANE_ECO): $(LANE_ROUTED) $(STAMPS)/lane-eco.sha
	ECO_IN=$(LANE_ROUTED) ECO_OUT=$@ ECO_SDC=$(LANE_RESULTS)/5_route.sdc ECO_DIR=$(LANE_BUILD)/reports/eco \
	  ECO_HOLD_MARGIN=$(LANE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) \
	  ECO_SLOW="$(CELLS_slow) $(LANE_CACHE)_$(SRAM_TAG_slow).lib" ECO_FAST="$(CELLS_fast) $(LANE_CACHE)_$(SRAM_TAG_fast).lib" \
	  ECO_RULES=$(LANE_RULES) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  $(PNR_RUN) flow/lane_eco.tcl
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_RESULTS)/6_1_fill.sdc

# FINAL
# The final report writes the DEF and netlist, and KLayout merges the GDS.
$(LANE_FINISHED): $(LANE_ECO)
	$(LANE_STAGE) do-6_final.sdc do-6_report do-gds

$(LANE_FINAL) &: $(LANE_FINISHED) $(STAMPS)/lane-stream.sha
	cp $(LANE_RESULTS)/6_final.def $(LANE_BUILD)/final.def
	STREAM_IN=$(LANE_RESULTS)/6_final.gds STREAM_OUT=$(LANE_BUILD)/final.gds klayout -zz -r flow/lane_stream.py

# VIEWS
# Abstract and timing views of the routed lane, where the top reads them.
# Each corner is written in a session of its own.
define lane_final_view
	sed 's/^\*C_UNIT 1 PF/*C_UNIT $(2) PF/' $(LANE_BUILD)/views/mc_lane_nominal.spef > $(LANE_BUILD)/views/mc_lane_$(1).spef
	VIEWS_CORNER=$(1) VIEWS_DIR=$(LANE_BUILD)/views VIEWS_ODB=$(LANE_FINISHED) VIEWS_SDC=constraints/mc_lane.sdc \
	  VIEWS_SPEF=$(LANE_BUILD)/views/mc_lane_$(1).spef VIEWS_LIBS="$(CELLS_$(1)) $(LANE_CACHE)_$(SRAM_TAG_$(1)).lib" \
	  $(PNR_RUN) flow/lane_views.tcl

endef

$(LANE_FINAL_VIEWS): $(LANE_FINISHED) $(STAMPS)/lane-final-views.sha
	mkdir -p $(LANE_BUILD)/views
	EXTRACT_ODB=$(LANE_FINISHED) EXTRACT_RULES=$(LANE_RULES) EXTRACT_SPEF=$(LANE_BUILD)/views/mc_lane_nominal.spef \
	  $(PNR_RUN) flow/lane_extract.tcl
	$(call lane_final_view,fast,0.88)
	$(call lane_final_view,typ,1)
	$(call lane_final_view,slow,1.12)
	touch $@

# The lane's mean clock latency to its registers, at the slew that the top's
# tap gives its clock pin (0.06 ns measured on the routed top), for the top's
# clock balance and the lane budget check. Each corner is measured in a
# session of its own, at the same slew.
LANE_CLOCK_SLEW = 0.06
LANE_LATENCY_FAST = $(LANE_BUILD)/views/mc_lane_fast.latency
define lane_latency
	LATENCY_OUT=$@ LATENCY_ODB=$(LANE_FINISHED) LATENCY_SDC=constraints/mc_lane.sdc \
	  LATENCY_SPEF=$(LANE_BUILD)/views/mc_lane_$(1).spef LATENCY_LIBS="$(CELLS_$(1)) $(LANE_CACHE)_$(SRAM_TAG_$(1)).lib" \
	  LATENCY_CLOCK_SLEW=$(LANE_CLOCK_SLEW) $(PNR_RUN) flow/lane_latency.tcl
endef

$(LANE_LATENCY): $(LANE_FINAL_VIEWS) $(STAMPS)/lane-latency.sha
	$(call lane_latency,slow)

$(LANE_LATENCY_FAST): $(LANE_FINAL_VIEWS) $(STAMPS)/lane-latency.sha
	$(call lane_latency,fast)

# BUDGET VIEWS
# The lane's own views with every port arc replaced by its budget, counted
# from the lane's mean clock latency at that corner: setup and hold at the
# inputs, and at the outputs the latest arrival that the budget allows
# (slow) or the earliest (fast). The top's flow closes against these, and
# its final timing reads the lane's own views.
$(eval $(call content_stamp,lane-budget-views,flow/lane_budget_views.py scripts/lane_budget.py $(LANE_CONSTRAINTS)))
define budget_view
	$(PYTHON) flow/lane_budget_views.py --lib $(LANE_BUILD)/views/mc_lane_$(1).lib --budgets constraints/mc_lane_budgets.tcl \
	  --latency $(LANE_BUILD)/views/mc_lane_$(1).latency --period 7.482 --setup-uncertainty 0.22 --hold-uncertainty 0.05 \
	  --side $(2) --out $(LANE_BUDGET_VIEWS)/mc_lane_$(1).lib
endef

$(LANE_BUDGET_DONE): $(LANE_FINAL_VIEWS) $(LANE_LATENCY) $(LANE_LATENCY_FAST) $(STAMPS)/lane-budget-views.sha
	rm -rf $(LANE_BUDGET_VIEWS)
	mkdir -p $(LANE_BUDGET_VIEWS)
	cp $(LANE_BUILD)/views/mc_lane.lef $(LANE_BUILD)/views/mc_lane_typ.lib $(LANE_LATENCY) $(LANE_LATENCY_FAST) $(LANE_BUDGET_VIEWS)
	$(call budget_view,slow,late)
	$(call budget_view,fast,early)
	touch $@

# PICTURE
runs/mc_lane_route.png: $(LANE_BUILD)/final.def $(STAMPS)/picture.sha
	PICTURE_LEFS="$(SRAM_LEFS)" PICTURE_DEF=$(LANE_BUILD)/final.def PICTURE_WIDTH=240 PICTURE_PNG=$@ \
	  klayout -zz -r flow/picture.py
