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
commit it ran on. The CI figures come from commit 0367327, and the lane's from its
whole sign-off run on the routed lane (record "Lane sign-off").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Macroblock rate (bench workload, 60-cycle read latency) | 540 cycles | 208 cycles | bench, `signoff --only bench` |
| Setup at placement, slow corner, lane (func / shift) | WNS >= -0.37 ns | +0.25 / +29.8 ns | place-1 |
| Setup at placement, slow corner, top (func / shift) | WNS >= -0.37 ns | -0.13 / +5.07 ns | place-1 |
| Lane setup, routed, slow corner (func / shift) | >= 0 | +0.536 / +30.09 ns | lane sign-off |
| Lane hold, routed, fast corner (func / shift) | >= 0 | +0.072 / +0.073 ns | lane sign-off |
| Lane DRC, LVS, antennas | none | 0, clean, 0 | lane sign-off |
| Lane static IR (VDD / VSS) | 1% | under 0.05% | lane sign-off |
| Lane utilization at the first synthesis | 54% | 54.2% | place-1 |
| Top strips utilization | 54% | 18.6% north, 43.3% south (miss) | CI placement |
| Die outline | 3:2 | 2758.08 x 1840.86 um (1.498) | place-1 |
| Channels between lanes | <= 40 um | 40 um | place-1 |
| Lane cells (plan 16,000) | lock 32,000 x 1.5 | 22,961 | synth-width |
| Top cells (plan 14,000) | lock 28,000 x 1.5 | 15,539 | place-1 |
| Coverage, lines and branches | 90% | 100% / 99.7% | `signoff --only coverage` |
| Mutants caught, all / control, top | 85% / 70% | 90% / 80% | CI |
| Mutants caught, all / control, lane | 85% / 70% | 76.7% (miss) / 80% | CI |
| Equivalence, lane placed netlist and RTL | proof | proved | CI (`make lane-eqcheck`) |
| Clock insertion / skew from `u_pll/CLKOUT`, both levels | 5.1 / 0.7 ns | 3.306 / 0.820 ns (skew miss) | top sign-off, own check |
| Top setup / hold, routed, func, worst corner | >= 0 | +0.037 / +0.057 ns | top sign-off |
| Top DRC, LVS, antennas | none | 0, clean, 0 | top sign-off |
| Static IR, top | 2% | 0.05% (fed on every TopMetal2 pin) | top sign-off |
| VDDA drop at 8 mA | 2% | not run on the routed top | |

## What is closed and what is open

The subsystem is **not signed off**. The lane's whole sign-off run ends in SIGNOFF
OPEN: every check passes (timing at every corner in both modes, DRC, LVS, antennas,
grid, IR, power, gate-level simulation, equivalence, crossings) except the mutant bar,
which stands in `signoff/pending`. The top's whole sign-off run also ends in SIGNOFF
OPEN: 29 checks pass (timing in both modes at every corner, DRC with the extra rules,
LVS, antennas, IR), and only `levels` is open, because the lane is open. Two of the
project's own checks miss: clock skew across both levels (0.820 ns against 0.7 at the
slow corner) and flat setup (-0.032 ns on one AXI port path). Both are pending with
their causes (record "Top sign-off").

Closed:

- Specification, interface, review table (19 cases), Python reference model, two
  protocol models (`make model`), RTL of every unit, PLL views and model, and the
  self-checking testbench (12 runs, all passing, 208 cycles a macroblock).
- Constraints for both levels and modes; both levels placed on the designed floorplan
  within 5% of the period; early sign-off passing at both levels.
- CI (`make ci`): lock, model and script tests, design, bench and mutants at both
  levels, the flow through placement, equivalence of the lane's placed netlist, early
  sign-off and the floorplan check.
- The lane through routing, GDS, views and a whole sign-off run (OPEN on mutants only).
- Scan chains at both levels, checked by a shift of every chain.

Open:

- Clock skew across both levels (0.820 ns at slow, limit 0.7; insertion 3.306 ns, within
  5.1) and flat setup (-0.032 ns), both pending. The VDDA drop and IR split scripts have
  not been run on the routed top, and `make signoff` has not been run from a clean
  checkout.
- The top's global route still overflows over the write-combining buffers before
  detailed routing clears it (record "Top from placement to routing").
- Mutants at the lane level: 23 of 30 against 26 (pending, with the reason for each
  survivor). At the top, 27 of 30 and 16 of 20 pass.
- The top's strips are 18.6% (north) and 43.3% (south) utilized against 54%, set by the
  macros, the PLL keep-out and the routing bands (pending).
- The locked planned sizes differ from the requirements' estimates (pending `lock.cells`).
- In shift, the placement report of the top counts the lanes' `rst_n` pins as
  unconstrained (record "First placement of both levels").
- Build stages are redone by file date, not by content, so a new checkout rebuilds
  every stage.
- RTL freeze and coverage in CI are not declared yet; coverage passes (100% of lines,
  99.7% of branches) but is not part of `make ci`.

## Building and checking

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and
equivalence tools listed with their versions in the notes in `tools/`, with
OpenROAD-flow-scripts, OpenROAD, KLayout and the IHP SG13G2 kit as installed on the
team's machines. Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model and script tests, design, bench and mutant checks at both levels, both levels synthesized and placed, the lane's placed netlist proved equal to its RTL, early sign-off of both levels, and the floorplan check |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | runs the two protocol models (not in CI; needs the `rumur` package) |
| `make -f flow/flow.mk lane-place top-place` | synthesis and placement of each level into `build/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |

`build/` holds every result and is never committed.
