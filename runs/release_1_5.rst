Release 1.5
===========

Release 1.5 builds the power plan's first two candidates (Ickworth-MC specification,
Power) and lays both levels out again: clock gates inferred by synthesis for the lane's
enable groups, the RTL's own gates in front of the top's, and an idle gate at each lane's
clock root. The runs that led here are in the record Clock gating at both levels.

First release run
-----------------

``make signoff SIGNOFF_JOBS="8 --record"`` ran from a clean checkout of commit 42f77dc,
with sign-off's lock check, in 38 minutes::

   SIGNOFF PASS mc_lane: 30 passed; not applicable: frozen, levels, faults, record
   FAIL  drc          3 of 4 items passed, 842 s
   SIGNOFF FAIL ickworth_mc (not signed off): 30 passed; failed: drc; not applicable: frozen, faults, record

The one failing item::

   rule/NW.b  1184 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
              at (2324.16, 163.16) in ickworth_mc, (1988.64, 161.92) in ickworth_mc ...

The markers stand in 46 columns, at the x of the strip's rail feeds (42.0, 48.2, 151.0,
312.7 um and on). Each Metal2 strap of the rail feeds has a placement blockage under it,
0.7 um wide, which takes two sites out of every row it crosses. No filler goes under a
blockage, so each row kept a gap of two sites, and the NWells of the cells on either
side stood closer than 0.62 um. The flow's own router check does not run the kit's well
rules, and the runs before this one had no DRC.

Two fixes were weighed. A blockage of four whole sites removed the markers' cause, but
it moved the top's placement: setup after the ECO fell from +0.290 to -0.509 ns (the
lanes' ``scan_en`` in the flow's mode and two write-master paths), so it was reverted. The
ECO now removes the rail feeds' blockages after its last pass and places fillers in the
gaps (32 of them), which have no pin for the strap to cover. The rebuilt top reads the
first run's figures up to that step: setup after the ECO's func pass +0.290 ns, global
route after the tree 22 tracks over.

Every other check of both levels passed, and every own check:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mc_lane``
     - ``ickworth_mc``
   * - Setup / hold, func, worst corner
     - +0.171 / +0.126 ns
     - +0.137 / +0.068 ns
   * - Setup / hold, shift, worst corner
     - +29.73 / +0.126 ns
     - +5.287 / +0.062 ns
   * - Power, paced workload
     - 9.28 mW (goal 17)
     - 50.2 mW, top plus four lanes (goal 85)
   * - Static IR, VDD / VSS
     - 0.147% / 0.126%
     - 0.939% / 0.975%
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 99.7%
   * - Mutants, all / control
     - 86.7% / 80%
     - 86.7% / 75%

Own checks on that run: flat setup +0.136 ns and hold +0.074 ns (func); clock insertion
3.363 ns, skew 0.630 ns (slow) and 0.272 ns (fast), ``clk_out`` -0.019 and -0.011 ns from
the port registers' mean; lane budgets with least margins of 0.119 ns (max,
``u_lane0/miss_valid``) and 0.129 ns (min, ``u_lane0/fill_data[89]``); IR sums 1.086% (VDD)
and 1.101% (VSS); VDDA 0.029%; scan shift through 4 lane and 16 top chains; four-state
reset simulation on the RTL and the netlists; both levels' pins against their tables;
the floorplan check with both utilization rows pending (lane 49.6%, top 50.1%).

Release run
-----------

``make signoff SIGNOFF_JOBS="8 --record"`` ran again from a clean checkout of commit
65c6e96, tagged ``v1.5``, with sign-off's lock check, in 35 minutes, and exited 0::

   SIGNOFF PASS mc_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS ickworth_mc: 31 passed; not applicable: frozen, faults, record

Every own check passed, with the figures of the first run above: flat timing, the clock
check, lane budgets, IR split and VDDA, scan shift (``SCAN SHIFT PASS`` at both levels),
the four-state reset simulation on the RTL and the netlists, both equivalence proofs,
pins and the floorplan check (utilization pending at both levels). The DEFs' SHA-256:

- ``mc_lane`` d6f85469b6f7bafaecc099bf5590b89db3dc28b83f5ca5056683d561f8ae9295
- ``ickworth_mc`` 06f1311c8894c2e993f78596cbde3564834d3cc09c1b02abc44307ea4c2345ab

The main build, laid out from the same files, gave the same two DEFs byte for byte.
START_LOST's flop, ``u_cfg_regs.start_lost``, is an ``sg13g2_sdfrbpq_1`` in the final
netlist with its scan input from ``u_cfg_regs.bgin_base[7]`` and its output on the next
flop's scan input, so it stands on a chain that the shift simulation flushed. CI ran
green on the tag from a fresh clone with an empty HOME (``.ci/run``, exit 0, 16 minutes
with a power breakdown running beside it).
``make handoff`` then built 44 files with flat timing passing. ``make power-breakdown``,
run on those DEFs (given on its command line, and set in the Makefile after the tag),
wrote the record "Power breakdown": 50.22 mW on the paced workload against 125.8 mW,
and 86.74 mW on the throughput workload against 150.5 mW. ``runs/signoff.csv`` and the
layout pictures come from the tag run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.2
     - Release 1.5
   * - Subsystem power, paced workload
     - 125.8 mW
     - 50.2 mW (goal 85)
   * - Lane power, lane bench's paced run
     - 25.35 mW
     - 9.28 mW (goal 17)
   * - Throughput workload, same window
     - 150.5 mW
     - 86.7 mW
   * - ``mb_cycles`` / ``paced_mb_cycles``
     - 208 / 539
     - 208 / 539
   * - Setup, func, slow: lane / top / flat
     - +0.165 / +0.040 / +0.029 ns
     - +0.171 / +0.137 / +0.136 ns
   * - Hold, fast: lane / top / flat
     - +0.124 / +0.105 / +0.052 ns
     - +0.126 / +0.062 / +0.074 ns
   * - Insertion; skew slow / fast
     - 2.939 ns; 0.360 / 0.185 ns
     - 3.363 ns; 0.630 / 0.272 ns
   * - Utilization, lane / top
     - 54.2% / 54.8%
     - 49.6% / 50.1% (pending)
   * - Top global route after the tree
     - 254 tracks over
     - 22 tracks over (top-gate-5)

What was not met
----------------

- The top's setup (+0.137 ns) and flat setup (+0.136 ns) stay under the release target
  of +0.15 ns. Three attempts: the repair margins after the tree and in the ECO, the
  move of the top's gates up their taps' trees, and its second pass against every tap.
- The top's global route after the tree leaves 22 tracks over (target none), after the
  rail feeds, the lower density in the gap's mouth and the end of the router's own
  repair.
- Utilization falls under the 54.0 to 55.0% band at both levels (pending).
