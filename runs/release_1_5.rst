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

What was not met
----------------

- The top's setup (+0.137 ns) and flat setup (+0.136 ns) stay under the release target
  of +0.15 ns. Three attempts: the repair margins after the tree and in the ECO, the
  move of the top's gates up their taps' trees, and its second pass against every tap.
- The top's global route after the tree leaves 22 tracks over (target none), after the
  rail feeds, the lower density in the gap's mouth and the end of the router's own
  repair.
- Utilization falls under the 54.0 to 55.0% band at both levels (pending).
