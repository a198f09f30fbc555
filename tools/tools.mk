# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTHESIZE = $(GATESYN) tools/synth.tcl threads $(SYNTH_THREADS)

# LAYOUT
# The stock flow runs its stages on laypnr in place of openroad. It reads
# the synthesized netlist as 1_2_yosys.v, so make is told to keep that file.
LAYPNR ?= /usr/local/bin/laypnr
PNR_THREADS ?= 4
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS)
PNR_RUN = $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)

# FOUR-STATE SIMULATION
# The run starts every register unknown, so it keeps the simulator's four
# states, and it leaves out the cells' timing checks.
POPPY ?= poppy
PYTHON ?= python3
FOURSTATE_SEED ?= 1
FOURSTATE_SIM = $(POPPY) sim --threads 4 --timescale 1ns/1ps -nospecify --top fourstate_tb --seed $(FOURSTATE_SEED) -f
FOURSTATE = $(PYTHON) scripts/fourstate.py --simulator "$(FOURSTATE_SIM)"

.PHONY: fourstate fourstate-netlist fourstate-bad
fourstate:
	$(FOURSTATE) --design rtl

fourstate-netlist:
	$(FOURSTATE) --design netlist

# Fails by design: the W channel's valid register loses its reset
fourstate-bad:
	$(FOURSTATE) --design rtl --patch tests/cases/fourstate_bad/axw_wvalid_no_reset.patch --out build/fourstate/bad
