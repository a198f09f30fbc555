Release 1.2
===========

``make signoff SIGNOFF_JOBS="8 --record"`` ran from a fresh clone of commit 72db83b,
with ``build/`` empty and the clone beside the locked limits, so that sign-off's lock
check compared the project's locked copies (limits and benches) and did not report
itself as not applicable. The layout had moved since release 1.1, so each level's whole
sign-off wrote its figures into ``runs/signoff.csv``, which is committed from this run.
Its lane and top (runs lane-side-1 and top-route-5) are byte for byte, in their DEF,
those built step by step in the working tree.

A first run from commit 2795fc2 failed sign-off's rebuilt check at both levels, because
the committed hand-off views of the lane and the top were still those of release 1.1
(``views/mc_lane.lef differs from build/handoff/lef/mc_lane.lef``). The views were
rebuilt by ``make handoff-lane-views handoff-top-views`` and committed (72db83b), and
that run was stopped before its top had finished.

What changed
------------

- The lane's caches are turned, one against each side edge at the north end, their pin
  edges facing the lane's centre line (record Lane caches at the side edges). The
  corridors and the fenced tie channel are gone, and the caches' supply pins are crossed
  by the lane's TopMetal1 straps directly.
- The specification states the starting utilization as 54.0% to 55.0% of the free rows,
  and the floorplan check holds both levels to it. The lane's 53.8% is listed in
  ``signoff/pending``.
- The top's ECO repairs hold only where it fails. With the new lane its first build
  padded hold ends that already met, and one delay cell was legalized 470 um from its
  path in the full corner at the AXI pins::

     hold10969 sg13g2_buf_1 + PLACED ( 520320 211680 )     (its register at 52320 34020)
     u_axi_wr.b_resp[1]$_DFF_PP0_/D    9.38   10.39   -1.01 (VIOLATED)

  With hold repaired only where it fails, one round of the ECO closed both corners
  (setup +0.071 ns, hold +0.024 ns in the flow).
- The top's synthesized netlist is proved equal to its RTL (``top-equivalence``, in CI
  and in ``make signoff``).

Lane
----

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 401 s
   PASS  slack        42 of 42 items passed, 401 s
   PASS  power        3 of 3 items passed, 394 s
   PASS  ir           2 of 2 items passed, 424 s
   PASS  rtl          7 of 7 items passed, 551 s
           note: not a full proof: 132 of 15680 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 567 s
   SIGNOFF PASS mc_lane: 30 passed; not applicable: frozen, levels, faults, record

Setup +0.231 ns (func, slow), hold +0.053 ns (func, fast), +29.786 and +0.053 ns in
shift, no DRC or router violation, LVS clean, static drop 0.184% on ``VDD`` and 0.218% on
``VSS``, 30.59 mW on the workload run, 23,188 synthesized cells, 1.55 m of wire. The
worst slew at a cache pin is 0.277 ns against its 0.595 ns limit. The bench catches 26 of
30 mutants and 16 of 20 in control logic. The lane's power rose from 29.12 mW with its
longer clock tree (1.603 ns of mean latency against 1.213 ns).

Top
---

::

   PASS  lock         3 of 3 items passed
   PASS  slack        45 of 45 items passed
           note: timed by the project's Liberty views as given, not flat: mc_pll, mc_lane
   PASS  power        4 of 4 items passed
           note: each mc_lane counts with the 30.59 mW of its own run
   PASS  ir           4 of 4 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 48 of 12134 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 869 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS ickworth_mc: 31 passed; not applicable: frozen, faults, record

Setup +0.079 ns (func, slow), hold +0.023 ns (func, fast), +5.212 and +0.023 ns in shift,
no DRC or router violation, LVS clean with the lanes signed off, static drop 0.548% on
``VDD`` and 0.504% on ``VSS``, 15,535 synthesized cells, 2.86 m of wire, 208 cycles a
macroblock. The bench catches 26 of 30 mutants and 17 of 20 in control logic. Global
routing after the tree left 136 tracks over capacity (263 in release 1.1), which detailed
routing cleared. The subsystem's power on the workload is 152.6 mW, the top's own
30.2 mW and four lanes at 30.59 mW.

Own checks
----------

::

   flat timing, func    setup +0.071 ns (slow), hold +0.024 ns (fast)
   flat timing, shift   setup +5.212 ns (slow), hold +0.024 ns (fast)
   clock, slow          insertion 3.032 ns (5.1), skew 0.363 ns (0.7), clk_out +0.024 ns (0.3)
   clock, fast          insertion 1.335 ns, skew 0.171 ns, clk_out +0.015 ns
   IR split             VDD 0.184 + 0.548 = 0.732% (3), VSS 0.218 + 0.504 = 0.723% (3)
   VDDA                 0.029% at 8 mA (2)
   lane budgets         19 budgets over 470 lane pins, least margins 0.092 ns (max), 0.164 ns (min)
   equivalence          lane placed netlist and top synthesized netlist EQUIVALENT (exit 0)
   floorplan, lane      utilization FAIL pending 53.8 %; every other item passes
   floorplan, top       utilization 54.9 %; every item passes

The scan shift simulation passed through every chain of both levels, and the four-state
runs found no control output unknown after reset, on the RTL and on the netlists.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Lane utilization
     - 56.3%
     - 53.8% (band 54.0 to 55.0%)
   * - Nets passing a cache
     - 109
     - 0
   * - Lane setup / hold (ns)
     - +0.156 / +0.055
     - +0.231 / +0.053
   * - Lane clock latency, mean (ns)
     - 1.213
     - 1.603
   * - Lane IR, VDD / VSS
     - 0.302% / 0.227%
     - 0.184% / 0.218%
   * - Top setup / hold (ns)
     - +0.163 / +0.094
     - +0.079 / +0.023
   * - Top global route after the tree (tracks over)
     - 263
     - 136
   * - Clock insertion / skew, slow (ns)
     - 2.617 / 0.412
     - 3.032 / 0.363
   * - Power on the workload (mW)
     - 146.5
     - 152.6

The top's hold margin fell to 0.023 ns, the least of the release: its ECO now repairs hold
only where it fails, and nothing failed. Clock insertion rose with the lane's longer tree
and stays well inside 5.1 ns. What failed or went unchecked is listed in the README's
open items.

At the tag
----------

The tag ``v1.2`` marks commit de6b718, which differs from 72db83b only in documents, run
records, the layout pictures and ``runs/signoff.csv``. From a fresh clone of the tag,
beside the locked limits, ``make signoff SIGNOFF_JOBS=8`` ended with exit 0 and
``make handoff`` with exit 0::

   SIGNOFF PASS mc_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ickworth_mc: 32 passed; not applicable: frozen, faults
   build/handoff/MANIFEST.txt: 44 files, 3 estimated pin groups, flat timing PASS

The record check passed at both levels against the committed ``runs/signoff.csv``, and
the lock check ran at both. CI (``.ci/run``) passed on a fresh clone of the tag with an
empty HOME in 13 minutes 31 seconds.
