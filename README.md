# Ickworth-MC

Ickworth-MC is the inter-prediction subsystem of a surveillance-profile AVS decoder,
in IHP SG13G2 at 133.65 MHz (7.482 ns). It takes macroblock modes and motion-vector
differences from the entropy decoder, forms the motion vectors, fetches reference and
background tiles over AXI4 into four hardened lanes, filters the difference of the two
pictures, adds the background and the residual back, and writes each reconstructed
sample to the decoded picture and to the background update. It contains the decoder's
PLL, and is built as a top (`ickworth_mc`) that places four copies of one partition
(`mc_lane`).

![Routed top: four lanes between the north strip (row store at the west end) and the south strip (write buffers, PLL in the south-east corner); cells coloured by unit](runs/ickworth_mc_route.png)

The documents are in `doc/`: the specification (Ickworth-MC specification), the ports
and registers (Ickworth-MC interface), the floorplan, the design review, the reference
model and the project's own checks. `runs/` keeps the run table and a record of each run
that decided something.

## Targets and results

Figures come from the runs named in the last column, each recorded in `runs/` with the
commit it ran on. The routed figures come from `make signoff` from a clean checkout
(record "Clean sign-off"), first of commit a57037c and again of commit 4b5b38d, where it
ended with exit 0 in 80 minutes. Both runs built a lane and a top identical to runs
lane-route-1 and top-route-2 and read the same figures. CI (`make ci`) last ran green from
a fresh clone with an empty HOME on commit 4b5b38d, in 18 minutes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Macroblock rate (bench workload, 60-cycle read latency) | 540 cycles | 208 cycles | clean sign-off, `bench` |
| Coverage, lines and branches | 90% | 100% / 100% lane, 100% / 99.7% top | clean sign-off and CI, `coverage` |
| Mutants caught, all / control, top | 85% / 70% | 90% / 80% | clean sign-off and CI |
| Mutants caught, all / control, lane | 85% / 70% | 76.7% (miss, pending) / 80% | clean sign-off and CI |
| Lane cells (plan 16,000) | lock 32,000 x 1.5 | 22,959 | clean sign-off, `size` |
| Top cells (plan 14,000) | size check, planned 28,000 | 15,519 | clean sign-off, `size` |
| Lane utilization at the first synthesis | 54% | 54.2% | clean sign-off, floorplan check |
| Top strips utilization, placed | 54% | 21.3% north, 37.4% south (miss, pending) | clean sign-off, floorplan check |
| Die outline | 3:2 | 2758.08 x 1840.86 um (1.498) | clean sign-off, floorplan check |
| Channels between lanes | <= 40 um | 40 um | clean sign-off, floorplan check |
| Lane setup / hold, func, worst corner | >= 0 | +0.536 / +0.072 ns | clean sign-off |
| Lane setup / hold, shift, worst corner | >= 0 | +30.09 / +0.073 ns | clean sign-off |
| Top setup / hold, func, worst corner | >= 0 | +0.214 / +0.071 ns | clean sign-off |
| Top setup / hold, shift, worst corner | >= 0 | +5.353 / +0.057 ns | clean sign-off |
| Flat setup / hold across both levels, func | >= 0 | +0.214 / +0.072 ns | clean sign-off, own check |
| Flat setup / hold across both levels, shift | >= 0 | +5.353 / +0.064 ns | clean sign-off, own check |
| Clock insertion from `u_pll/CLKOUT`, both levels, slow | 5.1 ns | 3.244 ns | clean sign-off, own check |
| Clock skew, both levels, slow / fast | 0.7 ns | 0.488 / 0.250 ns | clean sign-off, own check |
| `clk_out` against the port registers' mean, slow / fast | 0.3 ns | +0.010 / -0.012 ns | clean sign-off, own check |
| DRC, LVS, antennas, lane and top | none | 0, clean, 0 | clean sign-off |
| Static IR, lane / top / sum (VDD) | 1% / 2% / 3% | 0.038% / 0.057% / 0.095% | clean sign-off, IR split |
| VDDA drop at 8 mA | 2% | 0.029% (0.351 mV) | clean sign-off, own check |
| Scan chains, every chain shifted on the final netlists | intact, in order | 4 lane and 16 top chains pass | clean sign-off, own check |
| Control outputs after reset, four states | none unknown | none, RTL and netlist | clean sign-off, own check |
| Global route of the top before detailed routing | no overflow | 717 tracks over in the bands over the write buffers (open) | top-route-2 |
| Equivalence, lane placed netlist and RTL | proof | proved | CI (`make lane-eqcheck`) |

## What is closed and what is open

The subsystem is **not signed off**. The RTL is frozen at commit 44bc386 (see the
specification, RTL freeze); later RTL changes need a reason from a report, a review or a
failing test.

Closed:

- Specification, interface, review table (19 cases), Python reference model, two
  protocol models (`make model`), RTL of every unit, PLL views and model, and the
  self-checking testbench (12 runs, all passing, 208 cycles a macroblock).
- Constraints for both levels and modes. Both levels routed to GDS, with the top's GDS
  merged with the lane's, and a whole sign-off run of each in both modes from a clean
  checkout (`make signoff`, record "Clean sign-off"): every check of the lane passes but
  the mutant bar, and every check of the top (30) passes but `levels`, which is open
  because the lane is open. Both end in SIGNOFF OPEN.
- The project's own checks on the final data: flat timing across both levels in both
  modes at both corners, the clock check (insertion, skew, `clk_out`), the PLL supply and
  keep-out, the IR split, the scan shift of every chain, four-state runs and the
  floorplan checks. All pass but the top's strip utilization, which is pending.
- CI (`make ci`): lock, model and script tests, design, bench, coverage and mutants at
  both levels, the lane placed and proved equal to its RTL and routed to its views, the
  top placed, early sign-off and the floorplan check.

Open:

- Mutants at the lane level: 23 of 30 against 26 (pending, with the reason for each
  survivor). Until the lane is signed off, the top's `levels` check stays open.
- The top's strips are 21.3% (north) and 37.4% (south) utilized against 54%, set by the
  macros, the PLL keep-out and the routing bands (pending).
- The die is 5.08 mm2 against the specification's goal of 4.66 mm2 at most (pending).
- Global routing of the top leaves 717 tracks over capacity in the bands over the two
  write-combining buffers; detailed routing clears them (record "Top from placement to
  routing, second pass").
- The equivalence of the final netlists with the RTL rests on random cycles for 126
  compare points of the lane and 46 of the top; the rest is proved.
- Static IR is read with every top-level supply pin as an ideal source, and sign-off does
  not check metal density; no metal fill is drawn.
- In shift, the placement report of the top counts the lanes' `rst_n` pins as
  unconstrained (record "First placement of both levels"); sign-off's `constrained` check
  passes in both modes.
- The misses case's eviction scenario depends on current lane timing (about 80 cycles of
  margin) and exists only in lane 0.
- The flow's extracted timing of the top still reads about 0.05 ns more setup slack than
  sign-off's (record "Top from placement to routing, second pass").

## Building and checking

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and
equivalence tools listed with their versions in the notes in `tools/`, with
OpenROAD-flow-scripts, OpenROAD, KLayout and the IHP SG13G2 kit as installed on the
team's machines. Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model and script tests, design, bench, coverage and mutant checks at both levels, the lane placed, proved equal to its RTL and routed to its views, the top placed, early sign-off of both levels, and the floorplan check |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | runs the two protocol models (not in CI; needs the `rumur` package) |
| `make -f flow/flow.mk lane-place top-place` | synthesis and placement of each level into `build/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts (about 75 minutes on four threads) |

`build/` holds every result and is never committed. Each stage depends on a digest of
its source files (`scripts/content_stamp.py`), so a checkout laid anew over an old
`build/` redoes only the stages whose inputs changed.
