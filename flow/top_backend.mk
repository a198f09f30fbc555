# TOP BACK END
# Clock tree to GDS on the placed top, in the stock flow's stages with the
# top's hooks. Each stage keeps its database, so a change reruns only the
# stages after it. The lanes enter as the routed lane's views and GDS.
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/ickworth_mc/base
TOP_STAGE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ickworth_mc/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  LANE_VIEWS=$(CURDIR)/$(LANE_BUDGET_VIEWS) LANE_GDS=$(CURDIR)/$(LANE_BUILD)/final.gds
TOP_CTS = $(TOP_RESULTS)/4_cts.odb
TOP_GRT = $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED = $(TOP_RESULTS)/5_route.odb
TOP_ECO = $(TOP_RESULTS)/6_1_fill.odb
TOP_FINISHED = $(TOP_RESULTS)/6_final.odb
TOP_GDS = $(TOP_RESULTS)/6_final.gds
TOP_FINAL = $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
TOP_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

$(eval $(call content_stamp,top-cts,flow/top_clock_tree.tcl flow/top_signal_trees.tcl flow/top_post_cts.tcl \
  flow/top_clock_balance.tcl flow/post_cts.tcl flow/top_report.tcl flow/top_parasitics.tcl flow/extract.tcl flow/extract_layout.tcl \
  flow/cut_resistance.tcl constraints/ickworth_mc.sdc))
$(eval $(call content_stamp,top-grt,flow/top_global_route.tcl flow/top_signal_trees.tcl flow/fastroute.tcl))
$(eval $(call content_stamp,top-eco,flow/top_eco.tcl flow/top_clock_balance.tcl flow/top_parasitics.tcl \
  flow/extract.tcl flow/extract_layout.tcl flow/cut_resistance.tcl constraints/ickworth_mc.sdc))
$(eval $(call content_stamp,top-def,flow/top_write_def.tcl))

.PHONY: top-cts top-grt top-route top-eco top-final top-picture top-floorplan-check top-signoff
top-cts: $(TOP_CTS)
top-grt: $(TOP_GRT)
top-route: $(TOP_ROUTED)
top-eco: $(TOP_ECO)
top-final: $(TOP_FINAL)
top-picture: runs/ickworth_mc_route.png

# Timing of a stage's database in the flow's mode, with propagated clocks.
define top_report
	REPORT_ODB=$(1) REPORT_SDC=constraints/ickworth_mc.sdc REPORT_DIR=$(TOP_BUILD)/reports/$(2) REPORT_RULES=$(TOP_RULES) \
	  REPORT_PARASITICS=$(3) REPORT_SLOW="$(CELLS_slow) $(TOP_MACROS_slow)" REPORT_FAST="$(CELLS_fast) $(TOP_MACROS_fast)" \
	  $(PNR_RUN) flow/top_report.tcl
endef

# Timing of the final layout as sign-off reads it: sign-off's timer, one mode
# and one corner a session, on the layout and parasitics that the final
# report extracted. The layout tool's own timer differed from it by up to
# 0.02 ns at the far end of long clock wires.
SIGNOFF_TIMER = openroad -no_splash -no_init -threads $(PNR_THREADS) -exit
define top_signoff_report
	SIGNOFF_MODE=$(1) REPORT_CORNERS=$(2) REPORT_SDC=constraints/ickworth_mc.sdc \
	  REPORT_DIR=$(TOP_BUILD)/reports/final/$(1)_$(2) REPORT_PARASITICS=$(TOP_BUILD)/reports/final \
	  REPORT_SLOW="$(CELLS_slow) $(TOP_MACROS_slow)" REPORT_FAST="$(CELLS_fast) $(TOP_MACROS_fast)" \
	  $(SIGNOFF_TIMER) flow/top_report.tcl

endef

# CLOCK TREE
# Own trunk and taps, the reset and scan enable trees, the tree builder
# below the taps, then the taps balanced against the lanes' latency.
$(TOP_CTS): $(TOP_PLACED) $(LANE_BUDGET_DONE) $(STAMPS)/top-cts.sha
	$(TOP_STAGE) do-cts
	$(call top_report,$@,cts,placement)

# ROUTING
$(TOP_GRT): $(TOP_CTS) $(STAMPS)/top-grt.sha
	$(TOP_STAGE) do-grt

$(TOP_ROUTED): $(TOP_GRT)
	$(TOP_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_report,$@,route,extracted)

# ECO
# Balances the clock taps again and mends what still fails, on extracted
# wires. Its result stands in for the stock flow's metal fill, so the final
# stage reads it. A functional ECO on a released base writes that database
# instead (function_eco.mk).
ECO_SETTINGS = ECO_SDC=constraints/ickworth_mc.sdc ECO_LANE_VIEWS=$(LANE_BUDGET_VIEWS) \
  ECO_SLOW="$(CELLS_slow) $(TOP_FLOW_MACROS_slow)" ECO_FAST="$(CELLS_fast) $(TOP_FLOW_MACROS_fast)" ECO_RULES=$(TOP_RULES) \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
ifeq ($(ECO_BASE),)
$(TOP_ECO): $(TOP_ROUTED) $(LANE_BUDGET_DONE) $(STAMPS)/top-eco.sha
	rm -rf $(TOP_BUILD)/reports/eco $(TOP_BUILD)/reports/eco_shift
	ECO_IN=$(TOP_ROUTED) ECO_OUT=$(TOP_RESULTS)/6_0_eco_func.odb ECO_DIR=$(TOP_BUILD)/reports/eco \
	  $(ECO_SETTINGS) $(PNR_RUN) flow/top_eco.tcl
	ECO_PASS=shift SIGNOFF_MODE=shift ECO_IN=$(TOP_RESULTS)/6_0_eco_func.odb ECO_OUT=$@ \
	  ECO_DIR=$(TOP_BUILD)/reports/eco_shift $(ECO_SETTINGS) $(PNR_RUN) flow/top_eco.tcl
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
endif

# FINAL
# The final report writes the DEF and netlist, and KLayout merges the GDS
# with the lane's. The PLL is a black box with no layout.
$(TOP_FINISHED): $(TOP_ECO)
	$(TOP_STAGE) do-6_final.sdc do-6_report

$(TOP_GDS): $(TOP_FINISHED) $(LANE_BUILD)/final.gds
	$(TOP_STAGE) GDS_ALLOW_EMPTY='mc_pll|RM_IHPSG13_[12]P_BITKIT_.*' do-gds

$(TOP_FINAL) &: $(TOP_FINISHED) $(TOP_GDS) $(STAMPS)/top-def.sha
	DEF_ODB=$(TOP_FINISHED) DEF_OUT=$(TOP_BUILD)/final.def $(PNR_RUN) flow/top_write_def.tcl
	cp $(TOP_GDS) $(TOP_BUILD)/final.gds
	$(call top_report,$(TOP_FINISHED),final,extracted)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call top_signoff_report,$(mode),$(corner))))

# The floorplan check holds the routed top to the keep-out, pins and blockages.
top-floorplan-check: $(TOP_FINAL)
	$(PYTHON) scripts/check_floorplan.py --level ickworth_mc --def $(TOP_BUILD)/final.def \
	  --netlist $(TOP_BUILD)/synth/synth.v --lef $(LANE_BUILD)/views/mc_lane.lef --pending signoff/pending

# PICTURE
runs/ickworth_mc_route.png: $(TOP_BUILD)/final.def $(STAMPS)/picture.sha
	PICTURE_LEFS="$(SRAM_LEFS) views/mc_pll.lef $(LANE_BUILD)/views/mc_lane.lef" PICTURE_DEF=$(TOP_BUILD)/final.def \
	  PICTURE_WIDTH=600 PICTURE_PNG=$@ klayout -zz -r flow/picture.py

# SIGN-OFF
# A whole run of the top takes most of the machine's memory, so it starts
# only when no other whole run is going.
top-signoff: $(TOP_FINAL)
	@if pgrep -af "signoff[ ]run" | grep -v -- "--only" | grep -q .; then \
	  echo "another whole sign-off run is going"; exit 1; fi
	signoff run signoff/ickworth_mc.toml
