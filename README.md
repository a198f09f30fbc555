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
routed figures come from `make signoff` from a clean checkout of commit 80cd871 (record
"Release 1.1"), which rebuilt a lane and a top identical, byte for byte in their DEF, to
runs lane-route-4 and top-route-4. CI (`make ci`) last ran green from a fresh clone with
an empty HOME on the tagged release (`v1.1`, commit 293f074).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Macroblock rate (bench workload, 60-cycle read latency) | 540 cycles | 208 cycles | release 1.1, `bench` |
| Coverage, lines and branches | 90% | 100% / 100% lane, 100% / 99.7% top | release 1.1, `coverage` |
| Mutants caught, all / control, lane | 85% / 70% | 86.7% / 80% (lane bench) | release 1.1, `mutants` |
| Mutants caught, all / control, top | 85% / 70% | 86.7% / 85% | release 1.1, `mutants` |
| Die | 4,660,000 um2, 3:2 | 2634.72 x 1761.48 um, 4,641,007 um2 (1.496) | release 1.1, floorplan check |
| Lane | 900,000 um2 | 628.80 x 1425.06 um, 896,078 um2 | release 1.1, `goals` |
| Utilization, synthesized cells over free rows | 54% | lane 56.3% (open), top 54.8% | release 1.1, floorplan check |
| Channels between lanes | <= 40 um | 39.84 um | release 1.1, floorplan check |
| Lane setup / hold, func, worst corner | >= 0 | +0.156 / +0.055 ns | release 1.1 |
| Lane setup / hold, shift, worst corner | >= 0 | +29.71 / +0.055 ns | release 1.1 |
| Top setup / hold, func, worst corner | >= 0 | +0.163 / +0.094 ns | release 1.1 |
| Top setup / hold, shift, worst corner | >= 0 | +5.305 / +0.094 ns | release 1.1 |
| Lane budgets at every pin of every copy, both modes and corners | within | least margin 0.319 ns (max), 0.132 ns (min) | release 1.1, own check |
| Flat setup / hold across both levels, func | >= 0 | +0.156 / +0.055 ns | release 1.1, own check |
| Flat setup / hold across both levels, shift | >= 0 | +5.305 / +0.055 ns | release 1.1, own check |
| Clock insertion from `u_pll/CLKOUT`, both levels, slow | 5.1 ns | 2.617 ns | release 1.1, own check |
| Clock skew, both levels, slow / fast | 0.7 ns | 0.412 / 0.231 ns | release 1.1, own check |
| `clk_out` against the port registers' mean, slow / fast | 0.3 ns | +0.023 / +0.004 ns | release 1.1, own check |
| DRC, LVS, antennas, lane and top | none | 0, clean, 0 | release 1.1 |
| Static IR, lane / top / sum (VDD) | 1% / 2% / 3% | 0.302% / 0.515% / 0.817% | release 1.1, IR split |
| Static IR, lane / top / sum (VSS) | 1% / 2% / 3% | 0.227% / 0.595% / 0.822% | release 1.1, IR split |
| VDDA drop at 8 mA | 2% | 0.029% (0.351 mV) | release 1.1, own check |
| Power on the workload, top plus four lanes (sum of two runs) | none | 146.5 mW (30.0 + 4 x 29.12) | release 1.1, `power` |
| Scan chains, every chain shifted on the final netlists | intact, in order | 4 lane and 16 top chains pass | release 1.1, own check |
| Control outputs after reset, four states | none unknown | none, RTL and netlist | release 1.1, own check |
| Global route before detailed routing | no overflow | lane 0; top 263 tracks over after the clock tree (open) | lane-route-4, top-route-4 |
| Flow's timing against sign-off's, same layout | within 0.01 ns | equal | record "Lane and top at 54%" |

## Status

Both levels are **signed off**: `make signoff` from a clean checkout of the release
commit (`v1.1`, 293f074) ended in SIGNOFF PASS for `mc_lane` (30 checks) and for
`ickworth_mc` (31 checks), the record check included, and every one of the project's own
checks passed, the lane budget check included (record "Release 1.1"). `signoff/pending` is empty. The RTL is frozen at commit 44bc386 (see the
specification, RTL freeze).

Open, and known weaknesses:

- Global routing of the top leaves 263 tracks over capacity after the clock tree, along
  the strip where about 800 nets cross each cut. Seven floorplan candidates at the write
  buffers' junction and narrower via stacks under the strip's straps did not reach zero
  (record "Top junction"); detailed routing starts with the overflow and clears it.
- The lane's cells fill 56.3% of its free rows, over the starting 54%: the corridors
  beside its caches take rows, and a lane large enough for 54% would exceed its
  900,000 um2 goal (review case 29).
- Eight of the lane's drawn mutants and seven of the top's survive, registers that lose
  a reset they do not need and changes the benches do not see at the ports; all four
  draws are over their bars (record "Release 1.1").
- The equivalence of the final netlists with the RTL rests on random cycles for 129
  compare points of the lane and 46 of the top, adder trees that synthesis builds in
  another form (checks document, Equivalence with the RTL); no synthesis setting
  proves them.
- Static IR is read with every top-level supply pin as an ideal source, and sign-off does
  not check metal density; no metal fill is drawn (see the integration notes).
- The top's grid holds one strap pair that its script does not ask for (review case 34).

## Building and checking

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and
equivalence tools listed with their versions in the notes in `tools/`, with
OpenROAD-flow-scripts, OpenROAD, KLayout and the IHP SG13G2 kit as installed on the
team's machines. Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model and script tests, the hand-off checks on their bad cases, design, bench, coverage and mutant checks at both levels, the lane placed, proved equal to its RTL and routed to its views, the top placed, early sign-off of both levels, and the floorplan check |
| `make tools-present` | fails when a tool that `tools/` names is not installed (CI runs it first) |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | runs the two protocol models (not in CI; needs the `rumur` package) |
| `make -f flow/flow.mk lane-place top-place` | synthesis and placement of each level into `build/` |
| `make -f flow/flow.mk top-place-grt` | a global route of the placed top, for judging a floorplan |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts (40 minutes with `SIGNOFF_JOBS=8`) |
| `make handoff` | the hand-off views of both levels into `build/handoff`, after `make signoff` (about 3 minutes) |

`build/` holds every result and is never committed. Each stage depends on a digest of
its source files (`scripts/content_stamp.py`), so a checkout laid anew over an old
`build/` redoes only the stages whose inputs changed.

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
