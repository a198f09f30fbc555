Release 1.1
===========

``make signoff SIGNOFF_JOBS="8 --record"`` ran once from a fresh clone of commit
80cd871, with ``build/`` empty. The layout had moved since release 1.0 (the lane's
floorplan, its budgets and both grids), so each level's whole sign-off wrote its figures
into ``runs/signoff.csv``, which is committed from this run. The run took 40 minutes and
ended with exit 0. Its lane and top (runs lane-route-4 and top-route-4) are byte for byte,
in their DEF, those built step by step in the working tree on the same commit.

What changed
------------

- The lane's caches stand against its north edge with every unit between them and the
  south pins, the far cache's ties fenced into the channel between them and a corridor of
  30 um without cells beside each (record Lane floorplan from its data flow).
- The lane's TopMetal1 strap pairs stand 100 um apart, and both levels' via stacks under
  the TopMetal1 straps are two cuts wide.
- The lane's port budgets are set by port group (specification, Lane budgets), the top's
  flow closes against budget views of the lane, and a budget check holds every pin of
  every copy to its budget.
- The lane's sign-off measures its power on its share of the workload.

Lane
----

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 129 of 15680 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mc_lane: 29 passed; not applicable: lock, frozen, levels, faults, record

Setup +0.156 ns (func, slow), hold +0.055 ns (func, fast), +29.711 and +0.055 ns in
shift, no DRC or router violation, LVS clean, static drop 0.302% on ``VDD`` and 0.227% on
``VSS``, 29.12 mW on the workload run, 23,188 synthesized cells, 1.61 m of wire. The lane's
bench catches 26 of 30 mutants and 16 of 20 in control logic, with the same eight
survivors as release 1.0. The lane's drop rose from 0.035%, with half the strap pairs and
narrow via stacks, and stays under its 1% share.

Top
---

::

   PASS  slack        45 of 45 items passed
           note: timed by the project's Liberty views as given, not flat: mc_pll, mc_lane
   PASS  power        4 of 4 items passed
           note: each mc_lane counts with the 29.12 mW of its own run
   PASS  ir           4 of 4 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 46 of 12134 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ickworth_mc: 30 passed; not applicable: lock, frozen, faults, record

Setup +0.163 ns (func, slow), hold +0.094 ns (func, fast), +5.305 and +0.094 ns in shift,
no DRC or router violation, LVS clean with the lanes signed off, static drop 0.515% on
``VDD`` and 0.595% on ``VSS``, 15,498 synthesized cells, 2.80 m of wire, 208 cycles a
macroblock. The top's bench catches 26 of 30 mutants and 17 of 20 in control logic.

The subsystem's power on the workload is 146.5 mW, the sum of two runs: the top's own
30.0 mW from its sign-off and four lanes at 29.12 mW from the lane's sign-off on its share
of the workload, which the top's power check adds for each copy.

Own checks
----------

::

   flat timing, func    setup +0.156 ns (slow), hold +0.055 ns (fast)
   flat timing, shift   setup +5.305 ns (slow), hold +0.055 ns (fast)
   clock, slow          insertion 2.617 ns (5.1), skew 0.412 ns (0.7), clk_out +0.023 ns (0.3)
   clock, fast          insertion 1.190 ns, skew 0.231 ns, clk_out +0.004 ns
   IR split, VDD        0.302% lane + 0.515% top = 0.817% (3%)
   IR split, VSS        0.227% lane + 0.595% top = 0.822% (3%)
   PLL supply           0.351 mV (0.029%) on VDDA and VSSA at 8 mA
   lane budgets         every pin of every copy within its budget, both modes and corners;
                        least margin 0.319 ns (max, u_lane0/blk_data[138]) and
                        0.132 ns (min, u_lane3/blk_data[39])
   scan shift           SCAN SHIFT PASS mc_lane (4 chains), ickworth_mc (16 chains)
   four states          FOURSTATE PASS, RTL and netlist
   floorplan checks     every item passes, both levels, placed and routed;
                        lane 56.3%, top 54.8%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Lane inputs and outputs over their budget at the routed top
     - 97 (4.5 ns on every bus, 3.0 ns on ``rst_n``)
     - 0
   * - Lane nets across a cache's level
     - 601
     - 183
   * - Lane global route after the tree, tracks over capacity
     - 5,488
     - 0
   * - Top global route after the tree, tracks over capacity
     - 228
     - 263
   * - Lane clock latency, slow (mean)
     - 1.69 to 2.00 ns (1.85)
     - 1.17 to 1.30 ns (1.21)
   * - Lane setup / hold (sign-off)
     - +0.274 / +0.082 ns
     - +0.156 / +0.055 ns
   * - Top setup / hold (sign-off)
     - +0.106 / +0.101 ns
     - +0.163 / +0.094 ns
   * - Flat setup / hold, func
     - +0.109 / +0.020 ns
     - +0.156 / +0.055 ns
   * - Clock insertion / skew, slow
     - 3.329 / 0.518 ns
     - 2.617 / 0.412 ns
   * - Static drop, VDD, lane / top / sum
     - 0.035% / 0.239% / 0.275%
     - 0.302% / 0.515% / 0.817%
   * - Lane utilization (floorplan check)
     - 54.3%
     - 56.3%
   * - Power on the workload
     - 138.3 mW (lanes at 27.0 mW from the lane's port run)
     - 146.5 mW (lanes at 29.12 mW from the lane's workload run)

Release 1.0's record said that the top's power left the lanes out. It did not: the top's
power check added each lane's power from the lane's own sign-off, which then came from
the lane bench's port run.

Run at the release commit
-------------------------

The release commit 293f074, tagged ``v1.1``, differs from 80cd871 only in documents, run
records and ``runs/signoff.csv``. From a fresh clone of the tag, ``make signoff
SIGNOFF_JOBS=8`` ended with exit 0, now comparing each level's figures with
``runs/signoff.csv``::

   PASS  record       14 of 14 items passed
   SIGNOFF PASS mc_lane: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ickworth_mc: 31 passed; not applicable: lock, frozen, faults

Every own check passed again, the lane budget check included, and the routed lane's and
top's DEF are the same files as in the run on 80cd871. ``make handoff`` then built 44
files into ``build/handoff`` with flat timing passing (``MANIFEST.txt``: 44 files, 3
estimated pin groups, flat timing PASS): the subsystem's GDS with the four lanes and the
lane's own, LEF and Liberty at three corners of both levels, netlists, SPEF, SDC by mode,
the PLL views and the flat timing reports, as for release 1.0.

CI (``make ci``) ran green from a fresh clone of the tag with an empty HOME.

Not checked, and weaknesses
---------------------------

- Global routing of the top leaves 263 tracks over capacity after the clock tree, along
  the strip where about 800 nets cross each cut (record Top junction). Detailed routing
  starts with them and clears them. Seven floorplan candidates at the write buffers'
  junction and the narrow via stacks did not take it to zero.
- The lane's cells fill 56.3% of its free rows, over the starting 54%, because the
  corridors beside the caches take rows and the outline is held to the lane's goal.
- Equivalence rests on random cycles for 129 lane and 46 top compare points, arithmetic
  that synthesis builds as adder trees (checks document, Equivalence with the RTL).
- Both levels' drops rose with the narrow via stacks (lane 0.035% to 0.302%, top 0.239% to
  0.515%). Static IR is read with the TopMetal2 pins as ideal sources; density is not
  checked and no metal fill is drawn.
- The far cache's nets run through the corridors with no cell beside them for about
  300 um. Sign-off's slew, antenna and timing checks pass on them.
- The budgets were set from three builds whose top was not yet held to them; the margin
  of 0.3 ns on the maximum has no statistical basis beyond those builds.
- ``scan_en`` reaches the lanes under case analysis in both sign-off modes, so the budget
  check does not time it at the top.
- The lane's workload run gives lane 0 every fourth block of the workload's first 80
  macroblocks at the workload's pace. In the top's run the dispatcher sends each block to
  a lane with space, so a lane's share differs (about 7.0 missed lines a block in the
  lane run against 6.3 in the top's lanes). Its traffic timing was taken from the top's
  run; the run checks every output word against the model. Glitch power is left out at
  both levels.
- The lane's equivalence has a full proof outside sign-off: the equivalence checker
  proves the synthesized netlist equal to the RTL with synthesis's stages as hints, and
  sign-off's ``equiv`` proves the final netlist equal to the synthesized one. CI runs the
  checker on the placed netlist; the final netlist's own run ended without an answer. The
  top has no such proof.
