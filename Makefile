# Ickworth-MC: build, check and sign off both levels.
# The tool invocations live in tools/tools.mk, included by flow/flow.mk.

include flow/flow.mk
include flow/handoff.mk
-include model/murphi/model.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CI_OUT ?= build/ci
SIGNOFF_JOBS ?= 4

.PHONY: cases test-model lock bench bench-paced idle-bench idle-bad power-breakdown power-baseline early floorplan-check lane-floorplan-check ci signoff

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q model scripts

# SIGN-OFF CHECKS THAT NEED ONLY THE SOURCES
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/mc_lane.toml --only lock,design,bench
	$(SIGNOFF) run signoff/ickworth_mc.toml --only lock,design,bench

# PACED WORKLOAD RUNS
# Both workloads at the operating point of 540 cycles a macroblock, the runs
# that the power checks read. Sign-off's bench check has no room for them.
PACED_OUT ?= build/bench_paced

bench-paced:
	$(PYTHON) scripts/bench_run.py --simulator "$(PACED_TOP_SIM)" --design design.json --out $(PACED_OUT)/top \
	  +test=workload +mb_pace=540
	$(PYTHON) scripts/bench_run.py --simulator "$(PACED_LANE_SIM)" --design designs/mc_lane.json --out $(PACED_OUT)/lane \
	  +test=workload +case=lane_workload_paced

# IDLE GATE
# The gate's own testbench compares a gated lane with one whose gate is held
# open, and the lane testbench runs every run of the design file with the
# gate's bound checks. Each broken copy of the gate must then fail on the
# check named beside it and on the comparison, and again in the bench at the
# ports alone, as sign-off runs it.
IDLE_OUT ?= build/idle
IDLE_RUN = $(PYTHON) scripts/idle_bench.py
IDLE_BAD = tests/cases/idle_gate_bad

idle-bench:
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --out $(IDLE_OUT)/reset_idle +test=reset_idle
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --out $(IDLE_OUT)/one_block +test=one_block
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --out $(IDLE_OUT)/stretches --stretches +test=stretches
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --out $(IDLE_OUT)/paced --stretches +test=paced
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --ports-only --out $(IDLE_OUT)/ports/stretches +test=stretches
	$(IDLE_RUN) --simulator "$(IDLE_LANE_SIM)" --bench lane --out $(IDLE_OUT)/lane
	$(IDLE_RUN) --simulator "$(IDLE_LANE_SIM)" --bench lane --out $(IDLE_OUT)/lane_paced \
	  +test=workload +case=lane_workload_paced

idle-bad:
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --patch $(IDLE_BAD)/busy_reset_low.patch \
	  --expect-fail idle_outputs,bench --out $(IDLE_OUT)/bad/busy_reset_low +test=reset_idle
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --patch $(IDLE_BAD)/enable_without_blk_valid.patch \
	  --expect-fail transfer,bench --out $(IDLE_OUT)/bad/enable_without_blk_valid +test=one_block
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --patch $(IDLE_BAD)/busy_present_state.patch \
	  --expect-fail wake,bench --out $(IDLE_OUT)/bad/busy_present_state +test=one_block
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --patch $(IDLE_BAD)/busy_without_pix.patch \
	  --expect-fail held_work,bench --out $(IDLE_OUT)/bad/busy_without_pix +test=stretches
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --patch $(IDLE_BAD)/write_slot_on_lane_clk.patch \
	  --expect-fail write_slot,bench --out $(IDLE_OUT)/bad/write_slot_on_lane_clk +test=stretches
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --ports-only --patch $(IDLE_BAD)/busy_reset_low.patch \
	  --expect-fail bench --out $(IDLE_OUT)/ports_bad/busy_reset_low +test=reset_idle
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --ports-only --patch $(IDLE_BAD)/enable_without_blk_valid.patch \
	  --expect-fail bench --out $(IDLE_OUT)/ports_bad/enable_without_blk_valid +test=one_block
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --ports-only --patch $(IDLE_BAD)/busy_present_state.patch \
	  --expect-fail bench --out $(IDLE_OUT)/ports_bad/busy_present_state +test=one_block
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --ports-only --patch $(IDLE_BAD)/busy_without_pix.patch \
	  --expect-fail bench --out $(IDLE_OUT)/ports_bad/busy_without_pix +test=stretches
	$(IDLE_RUN) --simulator "$(IDLE_BENCH_SIM)" --ports-only --patch $(IDLE_BAD)/write_slot_on_lane_clk.patch \
	  --expect-fail bench --out $(IDLE_OUT)/ports_bad/write_slot_on_lane_clk +test=stretches

# POWER BREAKDOWN
# Sign-off's power check at both levels on both workloads, on the routed
# levels in build/, and the probes' counts of both testbenches on the RTL,
# turned into the tables of runs/power_breakdown.rst, with the paced run
# against release 1.4.2's tables in runs/power_1_4_2.csv. The paced workload
# is the configurations' own; the throughput one is set here. The record must
# describe release 1.6's layouts, so the DEFs' SHA-256 are those of the
# release run of v1.6 (record Release 1.6), and the breakdown fails on others.
POWER_OUT ?= build/power
THROUGHPUT = -D workload="+test=workload"
POWER_LANE_DEF_SHA256 ?= d6f85469b6f7bafaecc099bf5590b89db3dc28b83f5ca5056683d561f8ae9295
POWER_TOP_DEF_SHA256 ?= 0f3be277ca4501428734c8ddcc64a58b2b9a847be9215376410f6f436a2ddd8f
POWER_BASELINE = runs/power_1_4_2.csv

power-breakdown:
	test -n "$(POWER_LANE_DEF_SHA256)" -a -n "$(POWER_TOP_DEF_SHA256)"
	$(SIGNOFF) run signoff/mc_lane.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_OUT)/mc_lane_paced
	$(SIGNOFF) run signoff/mc_lane.toml --only power -j $(SIGNOFF_JOBS) $(THROUGHPUT) --out $(POWER_OUT)/mc_lane_throughput
	$(SIGNOFF) run signoff/ickworth_mc.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_OUT)/ickworth_mc_paced
	$(SIGNOFF) run signoff/ickworth_mc.toml --only power -j $(SIGNOFF_JOBS) $(THROUGHPUT) \
	  --out $(POWER_OUT)/ickworth_mc_throughput
	$(PYTHON) scripts/power_activity.py --simulator "$(POWER_ACTIVITY_SIM)" --out $(POWER_OUT) --name paced \
	  --plusargs "+test=workload +mb_pace=540"
	$(PYTHON) scripts/power_activity.py --simulator "$(POWER_ACTIVITY_SIM)" --out $(POWER_OUT) --name throughput \
	  --plusargs "+test=workload"
	$(PYTHON) scripts/power_activity.py --bench lane --simulator "$(LANE_ACTIVITY_SIM)" --out $(POWER_OUT) \
	  --name lane_paced --plusargs "+test=workload +case=lane_workload_paced"
	$(PYTHON) scripts/power_activity.py --bench lane --simulator "$(LANE_ACTIVITY_SIM)" --out $(POWER_OUT) \
	  --name lane_throughput --plusargs "+test=workload"
	$(PYTHON) scripts/power_breakdown.py --lane-def build/mc_lane/final.def --top-def build/ickworth_mc/final.def \
	  --expect-sha256 mc_lane=$(POWER_LANE_DEF_SHA256) --expect-sha256 ickworth_mc=$(POWER_TOP_DEF_SHA256) \
	  --run mc_lane:paced=$(POWER_OUT)/mc_lane_paced --run mc_lane:throughput=$(POWER_OUT)/mc_lane_throughput \
	  --run ickworth_mc:paced=$(POWER_OUT)/ickworth_mc_paced \
	  --run ickworth_mc:throughput=$(POWER_OUT)/ickworth_mc_throughput \
	  --activity paced=$(POWER_OUT)/activity_paced.json --activity throughput=$(POWER_OUT)/activity_throughput.json \
	  --activity lane:paced=$(POWER_OUT)/activity_lane_paced.json \
	  --activity lane:throughput=$(POWER_OUT)/activity_lane_throughput.json \
	  --before $(POWER_BASELINE) --commit "$$(git rev-parse --short HEAD)" --out runs/power_breakdown.rst

# Release 1.4.2's tables, from the power folder and DEFs of a build of that
# release (BASELINE_BUILD, as make power-breakdown left it), which are held to
# its SHA-256. The release's record is written again beside them.
power-baseline:
	test -n "$(BASELINE_BUILD)"
	$(PYTHON) scripts/power_breakdown.py --lane-def $(BASELINE_BUILD)/mc_lane/final.def \
	  --top-def $(BASELINE_BUILD)/ickworth_mc/final.def \
	  --expect-sha256 mc_lane=024b972d86623e03f176445318c03e4738e750ce4f6ab6ee87758f6277c46fe6 \
	  --expect-sha256 ickworth_mc=e05ee02e5f3469c8138ca898bfd38f2ce0e95ac73edc106dd8aabad63a76ae97 \
	  --run mc_lane:paced=$(BASELINE_BUILD)/power/mc_lane_paced \
	  --run mc_lane:throughput=$(BASELINE_BUILD)/power/mc_lane_throughput \
	  --run ickworth_mc:paced=$(BASELINE_BUILD)/power/ickworth_mc_paced \
	  --run ickworth_mc:throughput=$(BASELINE_BUILD)/power/ickworth_mc_throughput \
	  --activity paced=$(BASELINE_BUILD)/power/activity_paced.json \
	  --activity throughput=$(BASELINE_BUILD)/power/activity_throughput.json \
	  --activity lane:paced=$(BASELINE_BUILD)/power/activity_lane_paced.json \
	  --activity lane:throughput=$(BASELINE_BUILD)/power/activity_lane_throughput.json \
	  --commit "0b7d205, release 1.4.2" --baseline-out $(POWER_BASELINE) --out $(POWER_OUT)/power_1_4_2.rst

# EARLY SIGN-OFF AND FLOORPLAN CHECK OF THE PLACED LEVELS
early: lane-place top-place
	$(SIGNOFF) run signoff/mc_lane.toml --early build/mc_lane/3_place.def --out $(CI_OUT)/mc_lane_early
	$(SIGNOFF) run signoff/ickworth_mc.toml --early build/ickworth_mc/3_place.def --out $(CI_OUT)/ickworth_mc_early

floorplan-check: lane-floorplan-check top-place
	$(PYTHON) scripts/check_floorplan.py --level ickworth_mc --def build/ickworth_mc/3_place.def \
	  --netlist build/ickworth_mc/synth/synth.v --lef build/mc_lane/views/mc_lane.lef --pending signoff/pending
	$(MAKE) -f flow/flow.mk top-pins PIN_STAGE=3_place

lane-floorplan-check: lane-place
	$(PYTHON) scripts/check_floorplan.py --level mc_lane --def build/mc_lane/3_place.def \
	  --netlist build/mc_lane/synth/synth.v --pending signoff/pending
	$(MAKE) -f flow/flow.mk lane-pins PIN_STAGE=3_place

# CONTINUOUS INTEGRATION
# The function checks, coverage included, run from the sources alone; the
# flow then places the lane and proves its placed netlist equal to its RTL,
# routes it to the views that the top reads, places the top, and holds both
# placed levels to their constraints and floorplan.
ci-function:
	$(SIGNOFF) run signoff/mc_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/mc_lane
	$(SIGNOFF) run signoff/ickworth_mc.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ickworth_mc

ci: lock test-model handoff-bad ci-function bench-paced idle-bench idle-bad lane-place lane-equivalence top-place top-equivalence early floorplan-check

# SIGN-OFF
# Every level from a clean checkout to GDS, the lane first, then the sign-off
# command at each level and the project's own scripts on the final netlists
# and layouts. Every step runs even after a failure, and the target fails if
# any did; a miss stays listed in signoff/pending with its figure. With a
# base named for a metal-only change, the top's placement is the base's,
# which its own release checked, and placing the changed RTL here would empty
# the top's results, so only the lane's placed level is checked.
signoff:
	rm -rf build/mc_lane build/ickworth_mc build/signoff/mc_lane build/signoff/ickworth_mc build/handoff
	$(MAKE) -f flow/flow.mk lane-final lane-picture
	status=0; \
	$(MAKE) handoff-lane-views || status=1; \
	$(SIGNOFF) run signoff/mc_lane.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -f flow/flow.mk top-final top-picture || exit 1; \
	$(MAKE) handoff-top-views || status=1; \
	$(SIGNOFF) run signoff/ickworth_mc.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -f flow/flow.mk own-checks || status=1; \
	$(MAKE) -f flow/flow.mk lane-equivalence top-equivalence $(if $(ECO_BASE),top-eco-equivalence) || status=1; \
	$(MAKE) -f flow/flow.mk scan-shift SCAN_STAGE=6_final || status=1; \
	$(MAKE) -f flow/flow.mk fourstate fourstate-netlist || status=1; \
	$(MAKE) -f flow/flow.mk top-floorplan-check || status=1; \
	$(MAKE) -f flow/flow.mk lane-pins top-pins || status=1; \
	$(MAKE) $(if $(ECO_BASE),lane-floorplan-check,floorplan-check) || status=1; \
	exit $$status
