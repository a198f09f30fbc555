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
routed figures come from `make signoff` from a clean checkout of commit fe3f055 (record
"Release 1.0"), which rebuilt a lane and a top identical, byte for byte in their DEF, to
runs lane-route-3 and top-route-3. CI (`make ci`) last ran green from a fresh clone with
an empty HOME on the tagged release (`v1.0`, commit 22a2a33).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Macroblock rate (bench workload, 60-cycle read latency) | 540 cycles | 208 cycles | release 1.0, `bench` |
| Coverage, lines and branches | 90% | 100% / 100% lane, 100% / 99.7% top | release 1.0, `coverage` |
| Mutants caught, all / control, lane | 85% / 70% | 86.7% / 80% (lane bench) | release 1.0, `mutants` |
| Mutants caught, all / control, top | 85% / 70% | 86.7% / 85% | release 1.0, `mutants` |
| Die | 4,660,000 um2, 3:2 | 2634.72 x 1761.48 um, 4,641,007 um2 (1.496) | release 1.0, floorplan check |
| Lane | 900,000 um2 | 628.80 x 1425.06 um, 896,078 um2 | release 1.0, `goals` |
| Utilization, synthesized cells over free rows | 54% | lane 54.3%, top 55.1% | release 1.0, floorplan check |
| Channels between lanes | <= 40 um | 39.84 um | release 1.0, floorplan check |
| Lane setup / hold, func, worst corner | >= 0 | +0.274 / +0.082 ns | release 1.0 |
| Lane setup / hold, shift, worst corner | >= 0 | +29.83 / +0.082 ns | release 1.0 |
| Top setup / hold, func, worst corner | >= 0 | +0.106 / +0.101 ns | release 1.0 |
| Top setup / hold, shift, worst corner | >= 0 | +4.843 / +0.079 ns | release 1.0 |
| Flat setup / hold across both levels, func | >= 0 | +0.109 / +0.020 ns | release 1.0, own check |
| Flat setup / hold across both levels, shift | >= 0 | +4.842 / +0.034 ns | release 1.0, own check |
| Clock insertion from `u_pll/CLKOUT`, both levels, slow | 5.1 ns | 3.329 ns | release 1.0, own check |
| Clock skew, both levels, slow / fast | 0.7 ns | 0.518 / 0.288 ns | release 1.0, own check |
| `clk_out` against the port registers' mean, slow / fast | 0.3 ns | +0.002 / -0.003 ns | release 1.0, own check |
| DRC, LVS, antennas, lane and top | none | 0, clean, 0 | release 1.0 |
| Static IR, lane / top / sum (VDD) | 1% / 2% / 3% | 0.035% / 0.239% / 0.275% | release 1.0, IR split |
| VDDA drop at 8 mA | 2% | 0.029% (0.351 mV) | release 1.0, own check |
| Scan chains, every chain shifted on the final netlists | intact, in order | 4 lane and 16 top chains pass | release 1.0, own check |
| Control outputs after reset, four states | none unknown | none, RTL and netlist | release 1.0, own check |
| Global route before detailed routing | no overflow | top 228 and lane 5,488 tracks over after the clock tree (open) | top-route-3, lane-route-3 |
| Flow's timing against sign-off's, same layout | within 0.01 ns | equal | record "Lane and top at 54%" |

## Status

Both levels are **signed off**: `make signoff` from a clean checkout of the release
commit (`v1.0`, 22a2a33) ended in SIGNOFF PASS for `mc_lane` (30 checks) and for
`ickworth_mc` (31 checks), the record check included, and every one of the project's own
checks passed (record "Release 1.0"). `signoff/pending` is empty. The RTL is frozen at commit 44bc386 (see the specification, RTL freeze).

Open, and known weaknesses:

- Global routing of both levels leaves tracks over capacity after the clock tree: 228 at
  the top, at the junction of the two write buffers, and 5,488 in the lane, in the
  columns beside the caches through which every wire between the lane's south pins and
  its logic above the caches must pass. Detailed routing started with them and cleared
  them at both levels (records "Floorplan at 54%" and "Lane and top at 54%"); none of
  the attempts on the lane (four variants) took it under 4,400 tracks.
- Four mutants of each of the lane's two draws survive the lane bench: registers that
  lose their reset but are written before use or settle in reset, and one change that is
  probably equivalent at the ports. Four and three of the top's survive. All four draws
  are over their bars, and the record "Release 1.0" lists the lane's survivors with the
  test that was tried.
- The equivalence of the final netlists with the RTL rests on random cycles for 128
  compare points of the lane and 47 of the top; the rest is proved.
- Static IR is read with every top-level supply pin as an ideal source, and sign-off does
  not check metal density; no metal fill is drawn (see the integration notes).
- The lane's timing views carry no power, so the top's power figure leaves the lanes out.
- The top keeps to the lane's own 4.5 ns input budget on all but 83 lane inputs (up to
  5.32 ns after the lane's mean clock); they pass flat timing because the lane's side is
  short, and nothing holds the two budgets to each other.
- The lane's clock latency (1.69 to 2.00 ns) is over the architecture's first split of
  1.8 ns; the limits across both levels hold (review case 24).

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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts (83 minutes with `SIGNOFF_JOBS=8`) |
| `make handoff` | the hand-off views of both levels into `build/handoff`, after `make signoff` (about 3 minutes) |

`build/` holds every result and is never committed. Each stage depends on a digest of
its source files (`scripts/content_stamp.py`), so a checkout laid anew over an old
`build/` redoes only the stages whose inputs changed.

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
