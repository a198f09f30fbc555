# Ickworth-MC

Ickworth-MC is the inter-prediction subsystem of a surveillance-profile AVS decoder,
in IHP SG13G2 at 133.65 MHz (7.482 ns). It takes macroblock modes and motion-vector
differences from the entropy decoder, forms the motion vectors, fetches reference and
background tiles over AXI4 into four hardened lanes, filters the difference of the two
pictures, adds the background and the residual back, and writes each reconstructed
sample to the decoded picture and to the background update. It contains the decoder's
PLL, and is built as a top (`ickworth_mc`) that places four copies of one partition
(`mc_lane`).

![Routed top: four lanes against the north edge, and below them one strip with the two write buffers, the row store and the PLL on the south edge; cells coloured by unit](runs/ickworth_mc_route.png)

The documents are in `doc/`: the specification (Ickworth-MC specification), the ports
and registers (Ickworth-MC interface), the floorplan, the integration notes, the design
review, the reference model and the project's own checks. `runs/` keeps the run table
and a record of each run that decided something.

## Targets and results

Figures come from the runs named in the last column, each recorded in `runs/`. The
routed figures come from `make signoff` from a clean checkout of commit d8747cf
(record "Release 1.4.2"), whose layouts are release 1.4.1's, byte for byte in both
DEFs, and the run at the tag `v1.4.2` (0b7d205) gave the same figures. Its lane is release 1.4's, and its top is release 1.4's routed top changed in the
metal layers alone. Power is at the decoder's operating point, one macroblock every 540
cycles, from 1.4.2 on. CI (`make ci`) last ran green from a fresh clone with an empty
HOME on `v1.4`, `v1.4.1` and `v1.4.2`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Macroblock rate (bench workload, 60-cycle read latency) | 540 cycles | 208 cycles; paced run 539 | release 1.4.2, `bench`; `make bench-paced` |
| Coverage, lines and branches | 90% | 100% / 100% lane, 100% / 99.7% top | release 1.4.2, `coverage` |
| Mutants caught, all / control, lane | 85% / 70% | 86.7% / 80% (lane bench) | release 1.4.2, `mutants` |
| Mutants caught, all / control, top | 85% / 70% | 86.7% / 85% | release 1.4.2, `mutants` |
| Die | 4,660,000 um2, 3:2 | 2642.40 x 1746.36 um, 4,614,582 um2 (1.513) | release 1.4.2, floorplan check |
| Lane | 900,000 um2 | 630.72 x 1409.94 um, 889,277 um2 | release 1.4.2, `goals` |
| Utilization, synthesized cells over free rows | 54.0% to 55.0% | lane 54.2%, top 54.8% (with spares 56.6% and 57.4%) | release 1.4.2, floorplan check |
| Spare cells, share of the level's other standard cells | 2% to 4% | lane 3.4% (76 groups), top 3.3% (51 groups) | release 1.4, specification, Spare cells |
| Channels between lanes | <= 40 um | 39.84 um | release 1.4.2, floorplan check |
| Lane setup / hold, func, worst corner | >= 0 | +0.165 / +0.124 ns | release 1.4.2 |
| Lane setup / hold, shift, worst corner | >= 0 | +29.72 / +0.124 ns | release 1.4.2 |
| Lane hold at the caches' inputs, fast | >= 0.1 ns (flow margin) | +0.16 ns | release 1.4, own timing query |
| Top setup / hold, func, worst corner | >= 0 | +0.040 / +0.105 ns | release 1.4.2 |
| Top setup / hold, shift, worst corner | >= 0 | +4.958 / +0.083 ns | release 1.4.2 |
| Lane budgets at every pin of every copy, both modes and corners | within | least margin 0.289 ns (max, `u_lane0/rst_n`), 0.127 ns (min, `u_lane2/pix_data[40]`) | release 1.4.2, own check |
| Flat setup / hold across both levels, func | >= 0 | +0.029 / +0.052 ns | release 1.4.2, own check |
| Flat setup / hold across both levels, shift | >= 0 | +4.957 / +0.068 ns | release 1.4.2, own check |
| Clock insertion from `u_pll/CLKOUT`, both levels, slow | 5.1 ns | 2.939 ns | release 1.4.2, own check |
| Clock skew, both levels, slow / fast | 0.7 ns | 0.360 / 0.185 ns | release 1.4.2, own check |
| `clk_out` against the port registers' mean, slow / fast | 0.3 ns | +0.022 / +0.002 ns | release 1.4.2, own check |
| DRC, LVS, antennas, lane and top | none | 0, clean, 0 | release 1.4.2 |
| Static IR, lane / top / sum (VDD) | 1% / 2% / 3% | 0.204% / 0.546% / 0.751% | release 1.4.2, IR split |
| Static IR, lane / top / sum (VSS) | 1% / 2% / 3% | 0.205% / 0.423% / 0.627% | release 1.4.2, IR split |
| VDDA drop at 8 mA | 2% | 0.029% (0.351 mV) | release 1.4.2, own check |
| Power at the operating point, one macroblock every 540 cycles, top plus four lanes (sum of two runs, typical corner) | none | 125.8 mW (24.42 + 4 x 25.35); throughput workload 150.5 mW (31.20 + 4 x 29.82) | release 1.4.2, `power`; throughput: record "Power breakdown" |
| Scan chains, every chain shifted on the final netlists | intact, in order | 4 lane and 16 top chains pass | release 1.4.2, own check |
| Control outputs after reset, four states | none unknown | none, RTL and netlist | release 1.4.2, own check |
| Equivalence with the RTL | proved | lane (placed) and top (synthesized) proved; the changed top's final netlist proved equal to the changed RTL; final netlists equal to `files.synth` | release 1.4.2, `lane-equivalence`, `top-equivalence`, `top-eco-equivalence`, `equiv` |
| Metal-only change against the base | base layers, ports, pins, outline kept | frozen PASS: 0 cells added, removed, resized or moved, 392 nets rerouted; 9 spare gates and 1 spare flop used | release 1.4.2, `frozen`, ECO report |
| Pins against the committed tables | equal | 473 lane and 595 top pins equal | release 1.4.2, own check |
| Global route before detailed routing | no overflow | lane 0; top 254 tracks over after the clock tree (open) | release 1.4 |
| Flow's timing against sign-off's, same layout | within 0.01 ns | equal | record "Lane and top at 54%" |

## Status

Both levels are **signed off** in release 1.4.2: `make signoff` from a clean checkout of
commit d8747cf, and again from one of the tag `v1.4.2` (0b7d205), ended in SIGNOFF PASS for `mc_lane` and for `ickworth_mc`, with sign-off's
lock check run against the locked limits and the record check included, sign-off's
frozen check holding the changed top to release 1.4's routed top, and every one of the
project's own checks passing (record "Release 1.4.2"). Its layouts are release 1.4.1's,
byte for byte. Releases 1.4.1 and 1.4 were signed off the same way. `signoff/pending` is
empty. The RTL changed once since its freeze, for START_LOST (specification, RTL
freeze).

The releases:

- 1.0 to 1.3 built the subsystem and moved its floorplan to 54% in both levels (see
  below).
- 1.4 adds spare cells to both levels, places every pin from a committed table, and
  holds the lane's hold margin at the caches. RTL and testbenches are 1.3's.
- 1.4.1 adds STATUS bit 8, START_LOST, to the top as a metal-only change of release
  1.4: `make -f flow/flow.mk top-final` rebuilds the base from `v1.4`'s files, checks its
  DEFs against the release's SHA-256, resynthesizes the changed RTL and maps the patch
  onto the nearest unused spares (`eco/base.mk`, `flow/function_eco.mk`; which tool runs
  each step is in `tools/`).
- 1.4.2 measures power at the operating point, one macroblock every 540 cycles, at both
  levels, breaks it down by class, unit and activity, and plans its recovery in the
  specification (Power), with RTL and layouts of release 1.4.1.

Open, and known weaknesses:

- No change of the power plan is built; its savings are estimates. The lane bench's
  paced run idles a lane in 24.8% of its cycles against 40.2% at the top, and the
  subsystem's figure counts four lane runs (review case 59).
- The paced runs stand outside sign-off's bench, gate-level, coverage and mutant checks,
  and pass the 540-cycle limit by 201 cycles.
- The top's setup margin is small: +0.040 ns at the slow corner (`u_axi_wr.beat_low[23]`),
  against +0.446 ns in release 1.3, and flat setup +0.029 ns. The fixed pins moved the
  placement that the chains are stitched on, and the lane's later clock moved the
  top's taps (record "Release 1.4").
- Global routing of the top leaves 254 tracks over capacity after the clock tree, on
  horizontal edges at the write buffers' junction and the strap column at x = 980 um.
  It ranged from 254 to 394 over the 1.4 candidates, on nearly equal inputs. Detailed
  routing clears it.
- The top's clock leaves take eight sinks, so a new top flop may find no leaf with room
  nearby; only the lane's leaves keep room for one (review case 45).
- A metal-only change can add no antenna diode; the ECO cures antennas with metal bridges
  and fails if one is left (review case 46).
- The patch mapping spreads over groups, since each group has one NAND2 and one OAI21;
  START_LOST took three groups.
- The pin placer is still called by the stock flow's IO step, which finds no pin to place
  (record "Pins fixed from release 1.3").
- START_LOST's flop is a spare and on no scan chain, so scan does not reach it.
- No drawn mutant falls on the START_LOST logic, and the ring-reset part of its bench
  case has not been seen to catch a fault.
- CI places the changed RTL from scratch and does not run the metal-only change.
- Synthesis counts the lane's port budgets from the clock source, since there is no tree
  yet, so three outputs that leave straight from a register read as missed and it
  speeds up the rest of the lane, about 1,940 um2 of buffers (record "Lane caches at the
  side edges").
- The caches' periphery supply pins beside the pin edge have no strap of their own; the
  periphery reaches the grid through the four supply pins that run each cache's width
  (floorplan, Lane power).
- The top grid's strap pair at x = 42.50 and 49.34 um is added by the grid generator over
  the rows west of the write buffer; the grid script states it and its reason but does
  not draw it (review case 34).
- Eight of the lane's drawn mutants and seven of the top's survive, registers that lose
  a reset they do not need and changes the benches do not see at the ports; all four
  draws are over their bars.
- Sign-off's own comparison with the RTL rests on random cycles for 129 compare points
  of the lane and 46 of the top (adder trees); the two-stage proofs cover them, but the
  top's leaves out clock glitches and crossings (checks document, Equivalence with the
  RTL).
- Static IR is read with every top-level supply pin as an ideal source, and sign-off does
  not check metal density; no metal fill is drawn (see the integration notes).

## Power

Sign-off's power check reads the paced workload at both levels: the decoder's operating
point of one macroblock every 540 cycles, over the window from the first syntax word to
the last write response (checks document, Paced workload and power). There the
subsystem takes 125.8 mW at the typical corner, against 150.5 mW on the throughput
workload over the same window. The record "Power breakdown" has the tables, generated
by `make power-breakdown` on release 1.4.1's layouts:

- The clock tree and the registers take 116.9 mW (93%). Registers that hold through an
  enable feedback, clocked every cycle, take 63.1 mW, although their outputs change in
  under 1% of cycles. The RTL's 17 clock gates stand in front of 40.3% of a lane's
  registers, and the top has none.
- At the top each lane is quiet, with no block in flight and nothing at its ports, in
  40% of the cycles, one stretch of about 218 cycles a macroblock. In the lane bench's
  paced run, whose power the top counts for every copy, the lane is quiet in 24.8%.
- Every SRAM port is enabled only on an access, and the eleven macros take 3.2 mW.
  Leakage is 0.03 mW.

The specification's Power section orders the changes by estimated saving: clock gates
inferred by synthesis (about 50 mW), a gate at each lane's clock root while the lane is
idle (about 36 mW alone at the top's traffic, 22 mW in the figure that sign-off
reports, and 17 mW or 10 mW after the first), one more sink a clock leaf (0.4 mW, not
taken), and nothing from SRAM enables or leakage. These are estimates, not results. A
review by a reviewer with no part in the plan found twelve faults (review cases 52 to
63), four of them in the idle gate, and the plan carries the fixes.

## Building and checking

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and
equivalence tools listed with their versions in the notes in `tools/`, with
OpenROAD-flow-scripts, OpenROAD, KLayout, the Z3 solver (which proves the cuts of a
metal-only change's patch; 4.13.3 here) and the IHP SG13G2 kit as installed on the
team's machines. Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model and script tests, the hand-off checks on their bad cases, design, bench, coverage and mutant checks at both levels, the paced workload runs, the idle gate's tests and broken copies, the lane placed, proved equal to its RTL and routed to its views, the top placed and its synthesized netlist proved equal to its RTL, early sign-off of both levels, and the floorplan check |
| `make bench-paced` | the paced workload runs of both testbenches on the RTL, which the power checks read (in CI) |
| `make idle-bench` | the idle gate's testbench (a gated lane beside one whose gate is held open) and the lane testbench's runs with the gate's bound checks, on the RTL (in CI) |
| `make idle-bad` | five broken copies of the idle gate, each of which must fail the checks (in CI) |
| `make power-breakdown` | after `make signoff`: sign-off's power check on both workloads at both levels and the activity probe's runs, written to `runs/power_breakdown.rst` (about 8 minutes) |
| `make tools-present` | fails when a tool that `tools/` names is not installed (CI runs it first) |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | runs the two protocol models (not in CI; needs the `rumur` package) |
| `make -f flow/flow.mk lane-place top-place` | synthesis and placement of each level into `build/` |
| `make -f flow/flow.mk top-place-grt` | a global route of the placed top, for judging a floorplan |
| `make -f flow/flow.mk lane-pins top-pins` | the routed levels' pins against their committed tables (`PIN_STAGE=3_place` for the placed levels) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts (about 35 minutes with `SIGNOFF_JOBS=8`) |
| `make handoff` | the hand-off views of both levels into `build/handoff`, after `make signoff` (about 3 minutes) |

`build/` holds every result and is never committed. Each stage depends on a digest of
its source files (`scripts/content_stamp.py`), so a checkout laid anew over an old
`build/` redoes only the stages whose inputs changed.

## Release 1.4.2

Release 1.4.2 moves sign-off's power check at both levels to the paced workload, which
the top bench gains as `+mb_pace=540` and the lane bench as the case
`lane_workload_paced`, and measures it over the traffic window that both runs print.
The subsystem takes 125.8 mW there, against 150.5 mW on the throughput workload. The
record "Power breakdown" gives the tables, and the specification's Power section the
candidate changes in order of estimated saving, reviewed by a reviewer who had no part
in them (review cases 52 to 63). The testbench changed by additions alone. `make
signoff` with `--record` ran from a clean checkout of commit d8747cf and ended in SIGNOFF
PASS at both levels with every own check passing and both DEFs equal to release 1.4.1's;
`make handoff` built 44 files (record "Release 1.4.2"). The tag `v1.4.2` marks commit
0b7d205, which adds the documents; from a clean checkout of it `make signoff` again
ended in SIGNOFF PASS at both levels with the same figures and DEFs, `make handoff`
built 44 files, and `make power-breakdown` gave the same tables.

## Release 1.4.1

Release 1.4.1 adds STATUS bit 8, START_LOST, which records a start written while one is
pending, to the top as a change in the metal layers alone of release 1.4. `make signoff`
rebuilds release 1.4's top from its commit, checks its DEFs against the release's
SHA-256, resynthesizes the changed RTL, and maps the patch onto nine spare gates and one
spare flop beside the ring registers, routing only the changed nets. Sign-off's frozen
check found no cell added, removed, resized or moved and 392 nets rerouted, and its
equivalence check compared the final netlist with the changed RTL. The top testbench
gained the START_LOST case, which failed on release 1.4's RTL. `make signoff` with
`--record` ran from a clean checkout of commit b75b14a, tagged `v1.4.1`, and ended in
SIGNOFF PASS at both levels with every own check passing; `make handoff` built 44 files
(record "Release 1.4.1").

## Release 1.4

Release 1.4 prepares both levels for a late change in the metal layers alone, with the
RTL and testbenches of release 1.3. Each level carries spare cells on a 100 um grid
(76 groups in the lane, 51 in the top's strip, each of two flops with reset and the
gates that a control change needs; specification, Spare cells). Every pin of both
levels is placed from a committed table, taken once from release 1.3's placement, and
the pin check holds each routed DEF to it. The lane's ECO now holds hold to the flow's
margin of 0.1 ns on extracted wires, which took the caches' inputs from +0.037 to
+0.16 ns, and the lane's clock leaves take seven sinks, so that a spare flop can join
any of them. The plans had a review by a reviewer who had no part in them (review
cases 44 to 51). `make signoff` with `--record` ran from a clean checkout of commit
57946a7, tagged `v1.4`, and ended in SIGNOFF PASS at both levels with every own check
passing; `make handoff` built 44 files (record "Release 1.4").

## Release 1.3

Release 1.3 derives the outline again for the lane of release 1.2, whose caches stand
turned at its side edges. The sizing model now counts the cut that the side plan makes,
the row pieces that the flow leaves out and the netlists at their LEF sizes, as the
floorplan check does, and it ranks the outlines by their distance from the middle of
the utilization band. The lane is 630.72 x 1409.94 um (four rows lower and two sites
wider), the die 2642.40 x 1746.36 um, and the lane and the top stand at 54.2% and 54.7%,
so `signoff/pending` is empty (specification, Sizes; record "Outline for the side-cache
lane"). The plan had a review by a reviewer who had no part in it (review cases 38 to
43). `make signoff` ran from a clean checkout of commit 68607bb with `--record` and
sign-off's lock check run, which wrote `runs/signoff.csv` (record "Release 1.3"). The
tag `v1.3` marks the release commit, which differs from 68607bb only in documents, run
records and that file. From a clean checkout of the tag, `make signoff` ended in
SIGNOFF PASS at both levels with the lock and record checks, every own check passing,
and `make handoff` built 44 files with flat timing passing; CI passed on the tag with an
empty HOME. Commits after the tag change only documents and run records.

## Release 1.2

Release 1.2 turns the lane's two caches and stands one against each side edge at the
north end, their pin edges facing the lane's centre line, so that no net passes a cache
and the corridors and the fenced tie channel of release 1.1 are gone (record "Lane caches
at the side edges"). The specification states the starting utilization as a band of
54.0% to 55.0%, which the floorplan check holds; the lane stands 0.2 points under it. The
top's ECO repairs hold only where it fails, the top's synthesized netlist is proved equal
to its RTL, and the hand-off views follow the new lane. `make signoff` ran from a clean
checkout of commit 72db83b with `--record`, with sign-off's lock check run, which wrote
`runs/signoff.csv` (record "Release 1.2"). The tag `v1.2` marks the release commit, which
differs from 72db83b only in documents, run records and that file; `make signoff` and
`make handoff` ran again from a clean checkout of the tag.

## Release 1.1

Release 1.1 fixes the lane's budgets and floorplan. The lane's port budgets are set by
port group from the routed top (specification, Lane budgets), the top's flow closes
against them, and an own check holds every pin of every lane copy to them. The lane's
caches stand against its north edge with every unit below them, and its global route
has no overflow. `make signoff` ran from a clean checkout of commit 80cd871 with
`--record`, which wrote `runs/signoff.csv` for the new layouts: SIGNOFF PASS at both
levels and every own check passing (record "Release 1.1"). The tag `v1.1` marks the
release commit, 293f074, which differs from 80cd871 only in documents, run records and
that file. `make signoff` and `make handoff` then ran again from a clean checkout of the
tag: SIGNOFF PASS at both levels with the record check, every own check passing, 44
hand-off files with flat timing passing. Commits after the tag change only documents and
run records. The hand-off is what `make handoff` builds, as for release 1.0, and the
integration notes give the budgets as built.

## Release 1.0

The tag `v1.0` marks the release commit, 22a2a33. `make signoff` ran from a clean
checkout of commit fe3f055 with `--record`, which wrote `runs/signoff.csv` for the new
layout, and the release commit differs from it only in documents, run records and that
file. `make signoff` and `make handoff` then ran again from a clean checkout of the tag:
SIGNOFF PASS at both levels, every own check passing, 44 hand-off files. Both levels are
signed off and nothing stands in `signoff/pending`. Commits after the tag change only
documents and run records. The hand-off is what `make handoff` builds:
the subsystem GDS with the four lanes, the lane's GDS, LEF and Liberty (three corners)
of both levels, netlists, SPEF, SDC by mode, the PLL views and the flat timing reports;
the integration notes describe them. The open items above stay open at the release.
