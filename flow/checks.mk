# OWN SIGN-OFF CHECKS
# Targets that sign-off does not judge, measured on the levels' whole sign-off
# runs (build/signoff/LEVEL), on the top's routed DEF and on its final
# extraction.
SIGNOFF_RUNS ?= build/signoff
OWN_CHECKS ?= build/own_checks
OWN_PENDING ?= signoff/pending

FLAT_LIBS_slow = $(CELLS_slow) $(LANE_CACHE)_$(SRAM_TAG_slow).lib $(ROW_STORE)_$(SRAM_TAG_slow).lib \
  $(WCB)_$(SRAM_TAG_slow).lib views/mc_pll_slow.lib
FLAT_LIBS_fast = $(CELLS_fast) $(LANE_CACHE)_$(SRAM_TAG_fast).lib $(ROW_STORE)_$(SRAM_TAG_fast).lib \
  $(WCB)_$(SRAM_TAG_fast).lib views/mc_pll_fast.lib
FLAT_INPUTS = --top-run $(SIGNOFF_RUNS)/ickworth_mc --block-run $(SIGNOFF_RUNS)/mc_lane \
  --corner slow_1p08V_125C "$(FLAT_LIBS_slow)" --corner fast_1p32V_m40C "$(FLAT_LIBS_fast)"
PORT_REGISTER_PORTS = --port 'syn_*' --port 'res_*' --port 'axr_*' --port 'axw_*'

# The checks' own tests time their small cases with the project's timer too.
export FLAT_TIMER = $(PNR_RUN)

.PHONY: flat-timing clock-check vdda-ir ir-split lane-budget own-checks

flat-timing:
	$(PYTHON) scripts/flat_timing.py --timer "$(PNR_RUN)" $(FLAT_INPUTS) --out $(OWN_CHECKS)/flat_timing \
	  --pending $(OWN_PENDING)

clock-check:
	$(PYTHON) scripts/clock_check.py --timer "$(PNR_RUN)" $(FLAT_INPUTS) --out $(OWN_CHECKS)/clock_check \
	  $(PORT_REGISTER_PORTS) --forwarded clk_out --pending $(OWN_PENDING)

vdda-ir:
	$(PYTHON) scripts/vdda_ir.py --def $(TOP_BUILD)/final.def --pending $(OWN_PENDING)

ir-split:
	$(PYTHON) scripts/ir_split.py --lane-report $(SIGNOFF_RUNS)/mc_lane/report.json \
	  --top-report $(SIGNOFF_RUNS)/ickworth_mc/report.json --pending $(OWN_PENDING)

# The lane's budgets against the routed top, on the extraction that the final
# report made, with sign-off's timer as the final timing reports use it.
lane-budget:
	$(PYTHON) scripts/lane_budget.py --timer "$(SIGNOFF_TIMER)" --layout $(TOP_BUILD)/reports/final \
	  --lane-views $(LANE_BUILD)/views --corner slow "$(CELLS_slow) $(TOP_MACROS_slow)" \
	  --corner fast "$(CELLS_fast) $(TOP_MACROS_fast)" --out $(OWN_CHECKS)/lane_budget/report.txt \
	  --pending $(OWN_PENDING)

# Every check runs, and the target fails if any of them failed.
own-checks:
	status=0; \
	for check in flat-timing clock-check vdda-ir ir-split lane-budget; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# PIN TABLES
# Every pin of the routed level against its committed table, or of another
# stage's DEF with PIN_STAGE (3_place for the placed levels).
PIN_STAGE ?= final

.PHONY: lane-pins top-pins

lane-pins:
	$(PYTHON) scripts/check_pins.py --def $(LANE_BUILD)/$(PIN_STAGE).def --table flow/mc_lane/pins.csv

top-pins:
	$(PYTHON) scripts/check_pins.py --def $(TOP_BUILD)/$(PIN_STAGE).def --table flow/ickworth_mc/pins.csv
