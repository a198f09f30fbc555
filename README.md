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

![Routed lane: the two caches turned against the side edges at the north end, the pins on the south edge; cells coloured by unit](runs/mc_lane_route.png)

The documents are in `doc/`: the specification (Ickworth-MC specification), the ports
and registers (Ickworth-MC interface), the floorplan, the integration notes, the design
review, the reference model and the project's own checks. `runs/` keeps the run table
and a record of each run that decided something.

## Targets and results

Figures come from `make signoff` with `--record` from a clean checkout of the tag `v1.6`
(commit 337ef68, record "Release 1.6") and the runs named in the last column. The lane's
layout is release 1.5's, rebuilt byte for byte; the top was laid out again for the
mended RTL of release 1.6. Power is at the decoder's operating point, one macroblock
every 540 cycles. CI (`make ci`) ran green from a fresh clone with an empty HOME on the
tag `v1.6` (16 minutes, beside a power breakdown).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Macroblock rate (bench workload, 60-cycle read latency) | 540 cycles | 208 cycles; paced run 539 | release 1.6, `bench`; `make bench-paced` |
| Coverage, lines and branches | 90% | 100% / 100% lane, 100% / 99.7% top | release 1.6, `coverage` |
| Mutants caught, all / control, lane | 85% / 70% | 86.7% / 80% | release 1.6, `mutants` |
| Mutants caught, all / control, top | 85% / 70% | 86.7% / 80% | release 1.6, `mutants` |
| Die | 4,660,000 um2, 3:2 | 2642.40 x 1746.36 um, 4,614,582 um2 (1.513) | release 1.6, floorplan check |
| Lane | 900,000 um2 | 630.72 x 1409.94 um, 889,277 um2 | release 1.6, `goals` |
| Utilization, synthesized cells over free rows | 54.0% to 55.0% | **lane 49.6%, top 50.3% (pending)**; with spares 52.0% and 52.9% | release 1.6, floorplan check |
| Channels between lanes | <= 40 um | 39.84 um | release 1.6, floorplan check |
| Lane setup / hold, func, worst corner | >= 0 (release target +0.15 / +0.05) | +0.171 / +0.126 ns | release 1.6 |
| Lane setup / hold, shift, worst corner | >= 0 | +29.73 / +0.126 ns | release 1.6 |
| Top setup / hold, func, worst corner | >= 0 (release target +0.15 / +0.05) | +0.181 / +0.096 ns | release 1.6 |
| Top setup / hold, shift, worst corner | >= 0 | +5.057 / +0.096 ns | release 1.6 |
| Clock-gating checks at every gate, func, slow and fast | met | met (in sign-off's setup and hold) | release 1.6, `slack` |
| Lane budgets at every pin of every copy, both modes and corners | within | least margin 0.183 ns (max, `u_lane3/fill_data[54]`), 0.136 ns (min, `u_lane3/scan_in[3]`) | release 1.6, own check |
| Flat setup / hold across both levels, func | >= 0 (release target +0.15 / +0.05) | +0.180 / +0.096 ns | release 1.6, own check |
| Clock insertion from `u_pll/CLKOUT`, both levels, slow | 5.1 ns | 3.388 ns | release 1.6, own check |
| Clock skew, both levels, slow / fast | 0.7 ns | 0.639 / 0.274 ns (first release run: 0.788, since mended) | release 1.6, own check |
| `clk_out` against the port registers' mean, slow / fast | 0.3 ns | +0.102 / +0.039 ns | release 1.6, own check |
| DRC, LVS, antennas, lane and top | none | 0, clean, 0 | release 1.6 |
| Static IR, lane / top / sum (VDD) | 1% / 2% / 3% | 0.147% / 1.027% / 1.174% | release 1.6, IR split |
| Static IR, lane / top / sum (VSS) | 1% / 2% / 3% | 0.126% / 0.993% / 1.119% | release 1.6, IR split |
| VDDA drop at 8 mA | 2% | 0.029% (0.351 mV) | release 1.6, own check |
| Power at the operating point, top plus four lanes (typical corner) | 85 mW (goal) | 50.7 mW (13.54 + 4 x 9.28); release 1.4.2: 125.8 mW | release 1.6, `power`, `goals` |
| Lane power, lane bench's paced run | 17 mW (goal) | 9.28 mW; release 1.4.2: 25.35 mW | release 1.6, `power`, `goals` |
| Scan chains, every chain shifted on the final netlists | intact, in order | 4 lane and 16 top chains pass | release 1.6, own check |
| Control outputs after reset, four states | none unknown | none, RTL and netlist | release 1.6, own check |
| Idle gate tests and broken copies | pass / fail | 28 runs pass; each of five broken copies fails | `make idle-bench idle-bad` |
| Equivalence with the RTL | proved | lane (placed, with synthesis's gating hints) and top (synthesized) proved; final netlists equal to `files.synth` | release 1.6, `lane-equivalence`, `top-equivalence`, `equiv` |
| Pins against the committed tables | equal | 473 lane and 595 top pins equal | release 1.6, own check |
| Global route after the clock tree | no overflow | lane 0; **top 51 tracks over** (22 in release 1.5) | release 1.6 |

## Status

Both levels are **signed off** in release 1.6: `make signoff` from a clean checkout of
the tag `v1.6` (337ef68) ended in SIGNOFF PASS for `mc_lane` and for `ickworth_mc`, with
sign-off's lock check run against the locked limits, both power goals met, and every one
of the project's own checks passing (record "Release 1.6"). `signoff/pending` holds the
two utilization rows of the floorplan check, which the release targets miss. A first
release run, on commit ee0e9fd, had passed sign-off but failed the own clock check on
skew (0.788 ns); the top's clock tree step now pads its clock gates.

The releases:

- 1.0 to 1.3 built the subsystem and moved its floorplan to 54% in both levels (see
  below).
- 1.4 adds spare cells to both levels and places every pin from a committed table.
- 1.4.1 adds STATUS bit 8, START_LOST, as a metal-only change of release 1.4.
- 1.4.2 measures power at the operating point and plans its recovery (specification,
  Power).
- 1.5 builds the plan's first two candidates: clock gates inferred by synthesis in the
  lane, the RTL's own gates in front of the top's enable groups, and an idle gate at
  each lane's clock root, and lays both levels out again from their own synthesis,
  START_LOST included.
- 1.6 mends five faults of the top's RTL at the ports (ring framing, STATUS.BUSY at a
  picture's end, the outcome of a picture under a late core reset, the divider
  defaults after a joint reset, LOCK_LOST on a short lock dropout) and lays the top out
  again.

Open, and known weaknesses:

- The top's global route after the clock tree leaves 51 tracks over (22 in release
  1.5, 254 in release 1.4.2). Rail feeds on Metal2 in the strip and a lower density in
  the gap's mouth took most of it (record Rail feeds in the strip); overflow moves by
  hundreds of tracks between placements, and detailed routing clears what is left.
- Utilization is under the band at both levels (49.6% and 50.3%): clock gating took the
  enable multiplexers out, and the south edge's macros hold the outline (pending rows,
  review case 69).
- Skew across both levels is 0.639 ns against 0.7 at the slow corner, from the row
  store's SRAM, which leads by design, to the registers behind one of the top's gates
  that found no earlier net of its tap with room under the fanout limit.
- The bench's five port-rule runs stand in sign-off inside one run,
  `ring_and_resets`, since sign-off allows twelve runs; a failure early in it hides
  the later ones. Each also runs alone (`+test=NAME`), but not in CI. The port
  handshake checks pause through a lock dropout and a joint reset, and `late_reset`
  and `lock_dropout` try only the delays and phases listed in the checks document.
- The joint reset's and the ring reset's synchronizers can leave reset one ring cycle
  apart, but the PLL controls still leave reset before the data frame of the node's
  first transaction, and EN still rises four ring cycles after the node's first cycle.
- The idle gate's directed testbench runs in sign-off only at the lane's ports
  (mutants flatten the lane), and no check sees a register that changes behind a closed
  gate inside the lane; the power job's simulation harness showed none.
- The lane bench in Verilator may leave registers behind the lane's inner gates
  unreset until their gate opens (seen in the idle gate's own bench); the ports do not
  show it.
- The rail feeds' Metal2 straps are checked by sign-off's DRC, routing and grid checks
  only on this outline.
- The top's clock leaves take eight sinks, so a new top flop may find no leaf with room
  nearby; only the lane's leaves keep room for one (review case 45). The metal-only
  ECO's scripts stay in the tree, outside `make signoff` and CI; they last ran at commit
  b75b14a (tag `v1.4.1`), on release 1.4's base, and `eco/base.mk` names no base now.
- The caches' periphery supply pins beside the pin edge have no strap of their own; the
  periphery reaches the grid through the four supply pins that run each cache's width,
  and the worst cache node read 0.130% in release 1.4.2 against the lane's share of 1%.
- Eight of the lane's drawn mutants and seven of the top's survive.
- Sign-off's own comparison with the RTL rests on random cycles for part of the compare
  points (adder trees); the top's two-stage proof leaves out clock glitches and
  crossings (checks document, Equivalence with the RTL).
- Static IR is read with every top-level supply pin as an ideal source, and sign-off does
  not check metal density; no metal fill is drawn (see the integration notes).
- Power is at the typical corner, without glitches, and the PLL's 8 mA on VDDA is not
  in the core figure.

## Power

Sign-off's power check reads the paced workload at both levels over the window from
the first syntax word to the last write response (checks document, Paced workload and
power). Release 1.6 takes 50.7 mW there, against 125.8 mW in release 1.4.2: each lane
9.28 mW (25.35) and the top's own cells 13.54 mW (24.42). Both figures are goals in the
sign-off configurations (85 and 17 mW). The record "Power breakdown", generated by `make
power-breakdown`, gives the tables by class, unit and gate against release 1.4.2's:

- In the lane, 89.9% of the registers stand behind a gate. The idle gate is open in
  75.0% of the lane bench's paced cycles, and the inferred gates in 2.8% on average.
- The lane's sequential power fell from 16.21 to 3.81 mW and its clock tree's from 7.51
  to 4.05 mW.
- The top's 39 gates stand in front of 1,960 of its registers.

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

## Release 1.6

Release 1.6 mends five faults of the top's RTL that broke rules of the interface at the
ports, each shown first by a bench run that failed on release 1.5 (checks document,
Ring and reset rules; specification, RTL freeze). The ring node now frames every
transaction that passes it, STATUS.BUSY stays high until DONE or ABORT is set, a
picture's outcome is fixed at the edge that takes its last write response and survives
a later core reset, the PLL's default dividers are in place before the node's first
data frame, and the core's own lost-lock flag sets LOCK_LOST. The interface and the
integration notes also give the outcomes that they had left open. The top was laid out
again from its own synthesis; its clock tree step now puts buffers in front of early
clock gates and moves late ones, which took the skew from 0.788 to 0.639 ns and met the
release's timing targets at the top and across both levels (record "Release 1.6").

## Release 1.5

Release 1.5 recovers power at the operating point. Synthesis infers clock gates for the
lane's enable groups (360 gates of at most 16 registers), the top gets the RTL's
clock-gate wrapper in front of 1,960 of its enable registers, since synthesis takes no
enable behind its test clock multiplexer, and each lane gets a gate at its clock root,
closed while the lane is idle (specification, Power). The testbenches stay as locked;
new tests stand beside them (`make idle-bench`, `make idle-bad`). Both levels were laid
out again on their outlines, with repair margins, the top's gates moved up its clock
taps' trees, and rail feeds in the top's strip. The plan of the clock and floorplan had
a review by a reviewer who had no part in it (review cases 64 to 69).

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
