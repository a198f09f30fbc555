# FUNCTIONAL ECO
# With ECO_BASE set (eco/base.mk), the top is the base release's routed top
# changed in the metal layers alone: the base is built from that commit's own
# files by its own make, the changed RTL is synthesized as usual, and the
# patch between the two netlists is mapped onto the base's spare cells. The
# result stands in for the top's 6_1_fill.odb, so the final stages run on it
# as they do on the flow's own.
ifneq ($(ECO_BASE),)
ECO_BASE_SOURCE = build/base/src
ECO_BASE_TOP = $(ECO_BASE_SOURCE)/build/ickworth_mc
ECO_BASE_LANE = $(ECO_BASE_SOURCE)/build/mc_lane
ECO_BASE_RESULTS = $(ECO_BASE_TOP)/results/ihp-sg13g2/ickworth_mc/base
ECO_WORK = $(TOP_BUILD)/function_eco
ECO_REPORTS = $(TOP_BUILD)/reports/function_eco
ECO_REPORT = $(TOP_BUILD)/reports/function_eco.rpt

# Spare cells by kind, as the spare groups hold them
SPARE_KINDS = sg13g2_inv_1=inv sg13g2_nand2_1=nand2 sg13g2_nor2_1=nor2 sg13g2_and2_1=and2 sg13g2_or2_1=or2 \
  sg13g2_xor2_1=xor2 sg13g2_mux2_1=mux2 sg13g2_a21oi_1=a21oi sg13g2_o21ai_1=o21ai sg13g2_buf_8=buf8
SPARE_CELLS = $(foreach pair,$(SPARE_KINDS),$(firstword $(subst =, ,$(pair))))

# The new register takes the reset net of REJECT, its neighbour in STATUS.
ECO_RESET_LIKE = u_cfg_regs.reject$$_DFF_PP0_

$(eval $(call content_stamp,function-eco,scripts/eco_patch.py flow/function_eco.tcl flow/fastroute.tcl tools/patch_map.tcl))

# BASE
# The source is laid out anew only when the commit changes. Its make gets
# none of this make's settings, so that the base is built exactly as the
# release was.
$(ECO_BASE_SOURCE)/commit: FORCE
	@commit=$$(git rev-parse --verify '$(ECO_BASE)^{commit}') || exit 1; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "base: laying out $$commit in $(ECO_BASE_SOURCE)"; \
	  rm -rf $(ECO_BASE_SOURCE) && mkdir -p $(ECO_BASE_SOURCE) && \
	  git archive $$commit | tar -x -C $(ECO_BASE_SOURCE) && echo $$commit > $@; \
	fi

$(ECO_BASE_TOP)/final.def: $(ECO_BASE_SOURCE)/commit
	cd $(ECO_BASE_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
	  $(MAKE) -f flow/flow.mk top-final

.PHONY: eco-base
eco-base: $(ECO_BASE_TOP)/final.def

# PATCH AND SPARES
# The top reads this checkout's lane, which must be the base's, byte for byte.
ECO_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  views/mc_pll.lef $(LANE_BUILD)/views/mc_lane.lef
$(TOP_ECO): $(ECO_BASE_TOP)/final.def $(LANE_FINAL) $(TOP_BUILD)/synth/synth.v $(LANE_BUDGET_DONE) $(STAMPS)/function-eco.sha
	$(MAKE) -f flow/flow.mk eco-base-check
	cmp $(ECO_BASE_LANE)/final.def $(LANE_BUILD)/final.def
	rm -rf $(ECO_WORK) $(ECO_REPORTS) $(ECO_REPORT)
	mkdir -p $(TOP_RESULTS)
	$(PYTHON) scripts/eco_patch.py derive --new $(TOP_BUILD)/synth/synth.v --base $(ECO_BASE_RESULTS)/6_final.v \
	  --liberty $(CELLS_slow) $(foreach lef,$(ECO_LEFS),--lef $(lef)) --hold scan_en=0 --hold test_mode=0 \
	  --ignore-output 'scan_out*' --ignore-input 'u_lane*/scan_in' --out $(ECO_WORK)
	$(MAP_PATCH) source $(ECO_WORK)/patch.sv out $(ECO_WORK)/patch_mapped.v cells "$(SPARE_CELLS)"
	$(PYTHON) scripts/eco_patch.py bind --patch $(ECO_WORK)/patch.json --mapped $(ECO_WORK)/patch_mapped.v \
	  --liberty $(CELLS_slow) $(foreach pair,$(SPARE_KINDS),--kind $(pair)) --out $(ECO_WORK)/patch.tcl
	ECO_IN=$(ECO_BASE_RESULTS)/6_final.odb ECO_OUT=$@ ECO_PATCH=$(ECO_WORK)/patch.tcl ECO_DIR=$(ECO_REPORTS) \
	  ECO_RESET_LIKE='$(ECO_RESET_LIKE)' $(PNR_RUN) flow/function_eco.tcl > $(ECO_WORK)/function_eco.log
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_route.sdc
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_1_fill.sdc

# REPORT
# The stage's own report, with the slack of the paths through the patch in
# each mode and corner, timed as sign-off times the final layout.
$(eval $(call content_stamp,function-eco-report,flow/function_eco_slack.tcl constraints/ickworth_mc.sdc))
define eco_slack
	SIGNOFF_MODE=$(1) REPORT_CORNERS=$(2) REPORT_SDC=constraints/ickworth_mc.sdc ECO_PATHS=$(ECO_REPORTS)/paths.tcl ECO_SLACK=$@.new \
	  REPORT_PARASITICS=$(TOP_BUILD)/reports/final REPORT_SLOW="$(CELLS_slow) $(TOP_MACROS_slow)" \
	  REPORT_FAST="$(CELLS_fast) $(TOP_MACROS_fast)" $(SIGNOFF_TIMER) flow/function_eco_slack.tcl > $(ECO_REPORTS)/slack_$(1)_$(2).log

endef

$(ECO_REPORT): $(TOP_FINAL) $(STAMPS)/function-eco-report.sha
	cp $(ECO_REPORTS)/function_eco.rpt $@.new
	echo >> $@.new
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call eco_slack,$(mode),$(corner))))
	mv $@.new $@

top-final: $(ECO_REPORT)

# REBUILT BASE
# The base built here must be the release's layout, byte for byte.
.PHONY: eco-base-check
eco-base-check: $(ECO_BASE_TOP)/final.def
	echo "$(ECO_BASE_TOP_DEF_SHA256)  $(ECO_BASE_TOP)/final.def" | sha256sum --check
	echo "$(ECO_BASE_LANE_DEF_SHA256)  $(ECO_BASE_LANE)/final.def" | sha256sum --check

endif
