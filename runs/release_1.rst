Release 1.0
===========

``make signoff SIGNOFF_JOBS="8 --record"`` ran once from a fresh clone of commit
fe3f055, with ``build/`` empty, and ``make handoff`` after it in the same folder. The
layout had moved since the last record of the sign-off figures (the floorplan at 54%),
so each level's whole sign-off wrote its figures into ``runs/signoff.csv`` instead of
comparing them, and that file is committed from this run. The release commit 22a2a33,
tagged ``v1.0``, differs from fe3f055 only in documents, run records and that file.
``make signoff SIGNOFF_JOBS=8`` and ``make handoff`` then ran again from a fresh clone of
the tag (see Run at the release commit below).

It rebuilt the lane from its RTL to GDS and views, built the lane's hand-off LEF and
Liberty, ran the lane's whole sign-off, rebuilt the top on the routed lane, built its
hand-off LEF and Liberty, ran the top's whole sign-off and then the project's own checks
on the final data. The routed lane and top came out identical, byte for byte in their
DEF, to runs lane-route-3 and top-route-3 built step by step in the working tree.

Lane
----

::

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 128 of 15680 compare points rest on 20000 random cycles
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS mc_lane: 29 passed; not applicable: lock, frozen, levels, faults, record

Setup +0.274 ns (func, slow), hold +0.082 ns (func, fast), +29.83 and +0.082 ns in
shift, no DRC violation, LVS clean, static drop 0.035%, 27.0 mW on the workload, 22,959
synthesized cells, 1.68 m of wire. The lane's own bench catches 26 of 30 mutants and 16
of 20 in control logic. The four that survive in each draw were each given a test that
did not catch them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test that was tried
   * - 5, 8, 20, 26
     - the reset of ``rsd_fifo`` row 5, the miss queue's store, ``entry_table`` and
       ``tile_row`` is lost; each is written before it is read
     - resets in mid-traffic at six points, every output checked at 0 in reset and
       exactly after it
   * - 95
     - ``issued_fy`` loads on the inverted condition; probably equivalent at the ports
     - all 16 luma and 64 chroma phases with a vector per quadrant, hits back to back
   * - 97, 104
     - ``head_ready`` and ``beat_valid`` lose their reset; they settle in the two or more
       clock edges that the lane always sees in reset
     - inputs toggling, held high and held low in reset, ready held low
   * - 101
     - ``upper_present`` loses its reset
     - the first line after every reset given a late second beat

Top
---

::

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 47 of 12134 compare points rest on 20000 random cycles
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS ickworth_mc: 30 passed; not applicable: lock, frozen, faults, record

Setup +0.106 ns (func, slow), hold +0.101 ns (func, fast), +4.843 and +0.079 ns in
shift, no DRC violation, LVS clean with the lanes signed off, static drop 0.239% on
``VDD`` and 0.214% on ``VSS``, 138.3 mW on the workload (111.3 mW of it in the SRAMs and
the lanes' timing views, which carry no power), 15,604 synthesized cells, 2.75 m of
wire, 208 cycles a macroblock. The top's bench catches 26 of 30 mutants and 17 of 20 in
control logic. The die is 2634.72 x 1761.48 um (4,641,007 um2) and the lane 896,078 um2,
inside the specification's goals.

The lane's whole sign-off took 19 minutes and the top's 30, DRC most of both. The
whole ``make signoff`` took 83 minutes.

Own checks
----------

::

   flat timing, func    setup +0.109 ns (slow), hold +0.020 ns (fast)
   flat timing, shift   setup +4.842 ns (slow), hold +0.034 ns (fast)
   clock, slow          insertion 3.329 ns (5.1), skew 0.518 ns (0.7), clk_out +0.002 ns (0.3)
   clock, fast          insertion 1.502 ns, skew 0.288 ns, clk_out -0.003 ns
   IR split, VDD        0.035% lane + 0.239% top = 0.275% (3%)
   PLL supply           0.351 mV (0.029%) on VDDA and VSSA at 8 mA; only the PLL's
                        20 nets inside the keep-out
   scan shift           SCAN SHIFT PASS mc_lane (4 chains), ickworth_mc (16 chains)
   four states          FOURSTATE PASS, RTL and netlist
   floorplan checks     every item passes, both levels, placed and routed;
                        lane 54.3%, top 55.1%

Every own check passed. At the slow corner the top's clock reaches its sinks at 2.653 to
3.085 ns, and the lanes' registers at 2.851 to 3.171 ns behind clock pins at 1.251 to
1.275 ns.

Hand-off
--------

``make handoff`` then built 44 files into ``build/handoff`` in the same folder, listed
with their sizes and SHA-256 in ``build/handoff/MANIFEST.txt``: the top's GDS with the
four lanes and the lane's own (checked against each other), LEF and Liberty at three
corners of both levels, netlists with and without supplies, SPEF at the maximum and
minimum RC corners, SDC in func and shift, the PLL views and the flat timing reports in
both modes at both corners (flat timing PASS). The top's Liberty marks ``ref_clk`` as an
estimate at each corner, since it rests on the PLL's abstract timing model. The
committed views under ``views/`` equal the built ones (sign-off's ``rebuilt`` at both
levels).

.. list-table:: Hand-off files of the release run (``build/handoff``)
   :header-rows: 1

   * - Folder
     - Files
   * - ``gds/``
     - ``ickworth_mc.gds``, ``mc_lane.gds``
   * - ``lef/``
     - ``ickworth_mc.lef``, ``mc_lane.lef``
   * - ``liberty/``
     - ``ickworth_mc_fast.lib``, ``ickworth_mc_slow.lib``, ``ickworth_mc_typ.lib``, ``mc_lane_fast.lib``, ``mc_lane_slow.lib``, ``mc_lane_typ.lib``
   * - ``netlist/``
     - ``ickworth_mc.pg.v``, ``ickworth_mc.v``, ``mc_lane.pg.v``, ``mc_lane.v``
   * - ``spef/``
     - ``ickworth_mc_max.spef``, ``ickworth_mc_min.spef``, ``mc_lane_max.spef``, ``mc_lane_min.spef``
   * - ``sdc/``
     - ``ickworth_mc_func.sdc``, ``ickworth_mc_shift.sdc``, ``mc_lane_func.sdc``, ``mc_lane_shift.sdc``
   * - ``pll/``
     - ``mc_pll.lef``, ``mc_pll.sv``, ``mc_pll_fast.lib``, ``mc_pll_model.sv``, ``mc_pll_slow.lib``, ``mc_pll_typ.lib``
   * - ``flat_timing/``
     - ``func/fast_1p32V_m40C/checks.rpt``, ``func/fast_1p32V_m40C/paths.rpt``, ``func/fast_1p32V_m40C/summary.txt``, ``func/slow_1p08V_125C/checks.rpt``, ``func/slow_1p08V_125C/paths.rpt``, ``func/slow_1p08V_125C/summary.txt``, ``report.txt``, ``shift/fast_1p32V_m40C/checks.rpt``, ``shift/fast_1p32V_m40C/paths.rpt``, ``shift/fast_1p32V_m40C/summary.txt``, ``shift/slow_1p08V_125C/checks.rpt``, ``shift/slow_1p08V_125C/paths.rpt``, ``shift/slow_1p08V_125C/summary.txt``
   * - ``reports/``
     - ``gds.txt``, ``ickworth_mc_ports.txt``, ``mc_lane_ports.txt``


Run at the release commit
-------------------------

From a fresh clone of ``v1.0`` (22a2a33), ``make signoff SIGNOFF_JOBS=8`` took 70 minutes
and ended with exit 0, now comparing each level's figures with ``runs/signoff.csv``::

   PASS  record       14 of 14 items passed
   SIGNOFF PASS mc_lane: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ickworth_mc: 31 passed; not applicable: lock, frozen, faults

Every own check passed again, and the routed top's DEF is the same file as in the run
on fe3f055. ``make handoff`` built the same 44 files. All but the four SPEF files are
byte for byte those of the first run; the SPEF files differ in their header's date.

CI (``make ci``) ran green from a fresh clone of the tag with an empty HOME.

Not checked, and weaknesses
---------------------------

- Global routing of both levels still leaves tracks over capacity after the clock tree
  (top 228, all at the junction of the two write buffers; lane 5,488, in the columns
  beside the caches that every wire between the south pins and the logic above the
  caches must pass). Detailed routing started with them and cleared them; see the record
  Lane and top at 54%.
- The equivalence of the final netlists with the RTL rests on random cycles for 128
  compare points of the lane and 47 of the top; the rest is proved.
- Static IR is read with every top-level supply pin as an ideal source. Sign-off does
  not check density, and no metal fill is drawn.
- The lane's timing views carry no power, so the top's power figure leaves the four
  lanes out; the lane's own run gives 27.0 mW each.
- The top does not keep to the lane's own 4.5 ns input budget on 83 lane inputs (72
  block and 11 fill bits, up to 5.32 ns after the lane's mean clock); they pass flat
  timing because the lane's side is short. Nothing holds the two budgets to each other.
- Eight syntax and residual input pins reach their first gate through a repair buffer,
  so the diode beside the port stands behind it and 1.45 mm of wire down the channel
  reaches the buffer's input without one. Sign-off's antenna check passes.
