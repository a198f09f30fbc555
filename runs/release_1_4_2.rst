Release 1.4.2
=============

Release 1.4.2 measures power at the decoder's operating point, one macroblock every
540 cycles, and breaks it down as the baseline for recovering it. It changes no RTL and
no layout: both levels are release 1.4.1's, byte for byte in their DEFs.

``make signoff SIGNOFF_JOBS="8 --record"`` ran from a fresh clone of commit d8747cf
beside the locked limits, with ``build/`` empty, and ended with exit 0 in 37 minutes:
SIGNOFF PASS at both levels, the frozen check still holding the top to release 1.4's
routed top, and every own check passing. ``make handoff`` then built the 44 hand-off
files with flat timing passing, and ``make power-breakdown`` wrote the record "Power
breakdown" from the same build.

The tag ``v1.4.2`` marks commit 0b7d205, which adds this record, the breakdown and the
reviewed plan to d8747cf. From a fresh clone of it ``make signoff`` with ``--record``
ended with exit 0 in 36 minutes: SIGNOFF PASS at both levels, every own check passing,
both DEFs with the SHA-256 below, and ``runs/signoff.csv`` unchanged. ``make handoff``
built 44 files with flat timing passing, and ``make power-breakdown`` gave the same
tables as the first run. The commit after the tag changes the breakdown's header only,
which now names both benches' probes and that build.
CI passed on the tag from a fresh clone with an empty HOME in 12 minutes, the paced
runs of both benches among its steps (``BENCH RUN PASS +test=workload +mb_pace=540``).

The paced workload
------------------

The top bench takes ``+mb_pace=N``: the syntax source holds each macroblock's header
until N cycles a macroblock have passed since macroblock 0's was offered, and an
assertion on the syntax port fails a header offered early. The lane gets the case
``lane_workload_paced``, which ``make cases`` writes from the model: all 240 macroblocks
of the workload as lane 0 takes them, at the same pace. Both workload runs print their
window as ``FIGURE traffic_start_ns`` and ``traffic_end_ns``, and the power check at each
level reads the paced run between them (checks document, Paced workload and power).

``git diff v1.4.1 -- tb`` is 128 added lines and no removed one. Without ``+mb_pace``
every run of both benches prints what it printed at v1.4.1, apart from the two window
lines, and ``FIGURE mb_cycles`` stays 208::

   workload: 240 macroblocks in 49959 cycles from the first syntax word to the last write response
   FIGURE mb_cycles 208
   workload: 240 macroblocks paced at 540 cycles, 129399 cycles from the first syntax word to the last write response
   FIGURE paced_mb_cycles 539

The paced runs stand outside sign-off's twelve bench runs a level. ``make bench-paced``
runs them in CI. The pacing assertion was seen to fail on a copy that released each
macroblock a cycle early::

   BENCH FAIL workload at 26903.0 ns: macroblock 1 offered 539 cycles after macroblock 0, under 1 x 540

Sign-off's power check
----------------------

From the release run's reports::

   mc_lane      PASS  power  25.35 mW on the run +test=workload +case=lane_workload_paced, mode func, corner typ_1p20V_25C
                      note: activity is counted from 101.007 to 968459 ns of the run's 969001
   ickworth_mc  PASS  power  125.8 mW on the run +test=workload +mb_pace=540, mode func, corner typ_1p20V_25C
                      note: activity is counted from 22914.5 to 991125 ns of the run's 991772
                      note: each mc_lane counts with the 25.35 mW of its own run

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (throughput, whole run)
     - Throughput, traffic window
     - Release 1.4.2 (paced, traffic window)
   * - ``mc_lane`` power
     - 29.81 mW
     - 29.82 mW
     - 25.35 mW
   * - ``ickworth_mc`` own power
     - 30.37 mW
     - 31.20 mW
     - 24.42 mW
   * - Subsystem (top and four lanes)
     - 149.6 mW
     - 150.5 mW
     - 125.8 mW
   * - Static IR, VDD, lane / top / sum
     - 0.209% / 0.548% / 0.758%
     - not run
     - 0.204% / 0.546% / 0.751%
   * - Static IR, VSS, lane / top / sum
     - 0.212% / 0.526% / 0.738%
     - not run
     - 0.205% / 0.423% / 0.627%

Release 1.4.1's figures had no window: the top's took the whole run of 397.4 us, of which
the first 22.9 us are power-on, the register checks and the picture's programming. With
the window the top's throughput power rises by 0.8 mW, since those idle microseconds
are left out. The throughput column comes from ``make power-breakdown``, which runs the
check with ``-D workload="+test=workload"``. In ``runs/signoff.csv`` only ``power_mw`` and
the four new window figures changed.

The layouts
-----------

Both DEFs are release 1.4.1's::

   024b972d86623e03f176445318c03e4738e750ce4f6ab6ee87758f6277c46fe6  build/mc_lane/final.def
   e05ee02e5f3469c8138ca898bfd38f2ce0e95ac73edc106dd8aabad63a76ae97  build/ickworth_mc/final.def

These are the SHA-256 that release 1.4.1's run wrote for its final DEFs, and
``make power-breakdown`` now fails on any other. The base's rebuild from release 1.4
gave its own DEFs against ``eco/base.mk`` again. Timing, clock, budget, flat timing,
scan, four-state, floorplan and pin figures equal release 1.4.1's.

The breakdown and the plan
--------------------------

The record "Power breakdown" holds the tables: power by class and by unit at both
levels on both workloads, each lane's cycles in flight and quiet at the top and in the
lane bench, each SRAM port's duty, the RTL's clock gates with their registers, the
registers by clock, and the clock trees. The script that writes it was seen to fail on
a broken line of sign-off's per-instance table::

   POWER BREAKDOWN FAIL: /tmp/badrun: power/instances.tsv line 200 unparsed: FILLER_100_973	sg13g2_fill_8	0.0	0.0	0.0	n/a

The units named in the unit tables take 71.9% of the lane's paced power and 73.7% of the
top's, and nearly all of the rest with the clock tree. Logic without a unit in its name
follows the registers it feeds, so those shares rest on that rule.

The specification's Power section orders the candidate changes by estimated saving.
A reviewer who had no part in the plan worked the required cases through it and found
twelve faults (review cases 52 to 63). Four were high, all in the idle lane gate: it
hung every lane after a reset, woke a lane for one edge only, inverted the caches' slot
phase through ``write_slot``, and would have been copied to leaf level by the flow. The
plan carries each fix, and each row names what the power job must show.

Not run or open
---------------

- The paced runs are not part of sign-off's gate-level, coverage or mutant checks, and
  the pacing assertion catches a header offered early, not one held too long.
- The paced run passes the 540-cycle limit by 201 cycles, since the last macroblock
  drains for about 340 cycles. The paced task repeats the workload task's limit.
- The lane bench's paced run idles the lane less than the top's (24.8% against 40.2% of
  cycles), so the subsystem figure, which counts four lane runs, carries the lane
  bench's traffic shape.
- No candidate of the plan is built, and every saving in it is an estimate.
- The top's setup margin (+0.040 ns) and its global-route overflow (254 tracks) are
  unchanged from release 1.4.
