# SCAN SHIFT
# Netlists are written from each level's database at SCAN_STAGE and flushed
# through every chain. The placed databases are the default; set SCAN_STAGE
# to the routed stage's name once it exists.
SCAN_STAGE ?= 3_place
SCAN_BUILD ?= build/scan_shift
LANE_SCAN_ODB = $(LANE_BUILD)/results/ihp-sg13g2/mc_lane/base/$(SCAN_STAGE).odb
TOP_SCAN_ODB = $(TOP_BUILD)/results/ihp-sg13g2/ickworth_mc/base/$(SCAN_STAGE).odb
LANE_SCAN_NETLIST = $(SCAN_BUILD)/mc_lane/$(SCAN_STAGE).v
TOP_SCAN_NETLIST = $(SCAN_BUILD)/ickworth_mc/$(SCAN_STAGE).v

$(LANE_SCAN_NETLIST): $(LANE_SCAN_ODB) flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl

$(TOP_SCAN_NETLIST): $(TOP_SCAN_ODB) flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl

.PHONY: scan-shift scan-shift-lane scan-shift-top
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(LANE_SCAN_NETLIST)
	$(SCAN_SHIFT) --level mc_lane --netlist $(LANE_SCAN_NETLIST) --out $(SCAN_BUILD)/mc_lane/$(SCAN_STAGE)

scan-shift-top: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST)
	$(SCAN_SHIFT) --level ickworth_mc --netlist $(TOP_SCAN_NETLIST) --lane-netlist $(LANE_SCAN_NETLIST) \
	  --out $(SCAN_BUILD)/ickworth_mc/$(SCAN_STAGE)

# SMALL CASES
# lane_good.v and top_good.v pass, and every other case fails by design.
SCAN_CASES = tests/cases/scan_bad
SCAN_CASE ?= top_lanes_crossed

.PHONY: scan-shift-case
scan-shift-case:
	$(SCAN_SHIFT) --level $(if $(filter lane_%,$(SCAN_CASE)),mc_lane,ickworth_mc) \
	  --netlist $(SCAN_CASES)/$(SCAN_CASE).v --lane-netlist $(SCAN_CASES)/lane_good.v \
	  --out $(SCAN_BUILD)/cases/$(SCAN_CASE)
