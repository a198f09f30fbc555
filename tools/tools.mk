# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTHESIZE = $(GATESYN) tools/synth.tcl threads $(SYNTH_THREADS)

# A functional patch is mapped onto the spare cells' kinds alone.
MAP_PATCH = $(GATESYN) tools/patch_map.tcl threads $(SYNTH_THREADS)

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

# EQUIVALENCE
# The placed netlist is proved against the RTL in functional mode, with the
# scan chain's outputs taken off both sides. Only exit 0 is a proof: a real
# fault can also end as 2, no answer within the wall budget.
GATESYN_REFERENCE = $(GATESYN) ref
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 600
LANE_EQCHECK ?= $(LANE_BUILD)/eqcheck
LANE_EQCHECK_LIBS = $(CELLS_slow) $(LANE_CACHE)_$(SRAM_TAG_slow).lib

# The level's variables are set after this file is read.
.SECONDEXPANSION:
.PHONY: lane-netlist lane-equivalence
lane-netlist: $$(basename $$(LANE_PLACED)).v

%/3_place.v: %/3_place.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl

# EQCHECK_SWAP=INSTANCE=CELL puts one wrong cell into the checked copy.
lane-equivalence: $$(basename $$(LANE_PLACED)).v
	$(PYTHON) tools/eqcheck_job.py --work $(LANE_EQCHECK) --netlist $< --stages $(LANE_BUILD)/synth/hints \
	  --top mc_lane $(foreach lib,$(LANE_EQCHECK_LIBS),--liberty $(lib)) --clock clk --constant scan_en=0 \
	  --remove-port scan_out --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) $(if $(EQCHECK_SWAP),--swap '$(EQCHECK_SWAP)')
	$(GATESYN_REFERENCE) --top mc_lane $(foreach lib,$(LANE_EQCHECK_LIBS),--lib $(lib)) --remove-port scan_out \
	  --threads $(EQCHECK_THREADS) --findings $(LANE_EQCHECK)/in/ref.findings -o $(LANE_EQCHECK)/in/ref.v \
	  $(RTL_PACKAGE) $(COMMON_RTL) $(LANE_RTL)
	cd "$$(realpath $(LANE_EQCHECK))" && $(EQCHECK) --config job.yaml

# The top's synthesized netlist, with the lanes, the SRAMs and the PLL compared
# at their pins. The core clock comes from the PLL's CLKOUT pin, which the job
# script turns into a top input on both sides, and with three clocks the
# checker runs with its control rule off. The reference is written first for
# that reason. The RTL reads mbv_cbp past its six bits, which synthesis leaves
# free, so the job takes x as a don't-care.
TOP_EQCHECK ?= $(TOP_BUILD)/eqcheck
TOP_EQCHECK_LIBS = $(CELLS_slow) $(ROW_STORE)_$(SRAM_TAG_slow).lib $(WCB)_$(SRAM_TAG_slow).lib
TOP_EQCHECK_CLOCKS = u_pll/CLKOUT ring_clk ref_clk

.PHONY: top-equivalence
top-equivalence: $$(TOP_BUILD)/synth/synth.v
	mkdir -p $(TOP_EQCHECK)/reference
	$(GATESYN_REFERENCE) --top ickworth_mc $(foreach lib,$(TOP_EQCHECK_LIBS),--lib $(lib)) \
	  --blackbox mc_pll --blackbox mc_lane --remove-port scan_out --threads $(EQCHECK_THREADS) \
	  --findings $(TOP_EQCHECK)/reference/ref.findings -o $(TOP_EQCHECK)/reference/ref.v \
	  $(RTL_PACKAGE) $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL)
	$(PYTHON) tools/eqcheck_job.py --work $(TOP_EQCHECK) --netlist $< --stages $(TOP_BUILD)/synth/stages \
	  --reference $(TOP_EQCHECK)/reference/ref.v --top ickworth_mc $(foreach lib,$(TOP_EQCHECK_LIBS),--liberty $(lib)) \
	  $(foreach clock,$(TOP_EQCHECK_CLOCKS),--clock $(clock)) --constant scan_en=0 --remove-port scan_out \
	  --golden-x dont_care --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) $(if $(EQCHECK_SWAP),--swap '$(EQCHECK_SWAP)')
	cd "$$(realpath $(TOP_EQCHECK))" && $(EQCHECK) --config job.yaml

# The functional ECO's final netlist against the changed RTL, as the top's
# synthesized netlist is proved. The final netlist holds the scan chains, so
# the lanes' scan inputs, which the chains drive and the lanes read only in
# shift, are left open on both sides.
TOP_ECO_EQCHECK ?= $(TOP_BUILD)/eqcheck_eco
TOP_ECO_NETLIST = $(TOP_BUILD)/results/ihp-sg13g2/ickworth_mc/base/6_final.v

.PHONY: top-eco-equivalence
top-eco-equivalence: $$(TOP_ECO_NETLIST)
	mkdir -p $(TOP_ECO_EQCHECK)/reference
	$(GATESYN_REFERENCE) --top ickworth_mc $(foreach lib,$(TOP_EQCHECK_LIBS),--lib $(lib)) \
	  --blackbox mc_pll --blackbox mc_lane --remove-port scan_out --threads $(EQCHECK_THREADS) \
	  --findings $(TOP_ECO_EQCHECK)/reference/ref.findings -o $(TOP_ECO_EQCHECK)/reference/ref.v \
	  $(RTL_PACKAGE) $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL)
	$(PYTHON) tools/eqcheck_job.py --work $(TOP_ECO_EQCHECK) --netlist $< --stages $(TOP_BUILD)/synth/stages \
	  --reference $(TOP_ECO_EQCHECK)/reference/ref.v --top ickworth_mc $(foreach lib,$(TOP_EQCHECK_LIBS),--liberty $(lib)) \
	  $(foreach clock,$(TOP_EQCHECK_CLOCKS),--clock $(clock)) --constant scan_en=0 --remove-port scan_out \
	  $(foreach lane,0 1 2 3,--cut-box-input u_lane$(lane)/scan_in) \
	  --golden-x dont_care --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) $(if $(EQCHECK_SWAP),--swap '$(EQCHECK_SWAP)')
	cd "$$(realpath $(TOP_ECO_EQCHECK))" && $(EQCHECK) --config job.yaml

# LANE CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# The lane's tree keeps within 0.3 ns, since the subsystem's 0.7 ns of skew
# is shared with the top's tree. Left to itself the builder pads with the
# smallest inverters, which took the routed tree to 1.96 ns against the
# lane's 1.8 ns, so it gets the stronger ones only. The arguments replace
# CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so they are repeated here. A leaf
# takes seven sinks, one under the kit's fanout limit, so that a spare flop
# can join any leaf in a change on metal only.
LANE_CTS_ARGS = -sink_clustering_size 7 -distance_between_buffers 100 -max_skew 0.3 \
  -buf_list {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# SCAN SHIFT SIMULATION
# Four states with the kit's cell models. Timing checks are off, and the
# script gives every flop a clock-to-output delay by SDF.
POPPY ?= poppy
PYTHON ?= python3
SCAN_SHIFT_SIM = $(POPPY) sim --threads 4 --timescale 1ns/1ps -notimingchecks --top scan_shift_tb -f
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)"

# PACED WORKLOAD RUNS
# The testbenches on the RTL, in four states. A run takes about a second,
# so one thread serves.
BENCH_SIM = $(POPPY) sim --threads 1 --timescale 1ns/1ps --seed 1
PACED_TOP_SIM = $(BENCH_SIM) --top tb -f
PACED_LANE_SIM = $(BENCH_SIM) --top lane_tb -f

# IDLE GATE TESTS
# The idle gate's own testbench, and the lane testbench with the gate's bound
# checks, on the RTL in four states.
IDLE_BENCH_SIM = $(BENCH_SIM) --top idle_lane_tb -f
IDLE_LANE_SIM = $(BENCH_SIM) --top lane_tb -f

# POWER ACTIVITY
# Each testbench with its activity probe beside it as a second top.
POWER_ACTIVITY_SIM = $(POPPY) sim --threads 1 --timescale 1ns/1ps --seed 1 --top tb --top activity_probe
LANE_ACTIVITY_SIM = $(POPPY) sim --threads 1 --timescale 1ns/1ps --seed 1 --top lane_tb --top lane_probe

# TOOLS PRESENT
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
