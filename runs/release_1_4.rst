Release 1.4
===========

Release 1.4 prepares both levels for a late change in the metal layers alone. It adds
spare cells, fixes every pin in a committed table, and mends the lane's thin hold
into its caches. The RTL and the testbenches are those of release 1.3
(``git diff v1.3 v1.4 -- rtl tb`` is empty).

``make signoff SIGNOFF_JOBS="8 --record"`` ran from a fresh clone of commit 57946a7
beside the locked limits, with ``build/`` empty, and ended with exit 0 in 39 minutes:
SIGNOFF PASS at both levels with the lock and record checks, and every own check
passing. ``make handoff`` then built the 44 hand-off files with flat timing passing.
The tag ``v1.4`` marks that commit, and CI passed on it from a fresh clone with an
empty HOME in 15 minutes. Its final DEFs are the ones that a metal-only
change must start from, so their SHA-256 are kept here and in the change's base
settings::

   024b972d86623e03f176445318c03e4738e750ce4f6ab6ee87758f6277c46fe6  build/mc_lane/final.def
   7b502d36e82e1fb9e931298f7c3b4ed7c75acdb7821e4707693686f7ddc9d51e  build/ickworth_mc/final.def

What changed
------------

- Spare cells (specification, Spare cells): 76 groups in the lane and 51 in the top's
  strip, placed after global placement by ``flow/spares.tcl`` as fixed cells, with
  their inputs tied and their outputs open. They take 18,616 um2 (3.4% of the lane's
  other standard cells) and 12,492 um2 (3.3%).
- Fixed pins: both levels place their pins from ``flow/mc_lane/pins.csv`` and
  ``flow/ickworth_mc/pins.csv``, written once from release 1.3's placement, and the pin
  check holds each routed DEF to its table (record Pins fixed from release 1.3).
- Lane hold: the lane's ECO holds hold to the flow's margin of 0.1 ns on the extracted
  wires (record Lane hold margin at the caches). The lane's worst hold is +0.124 ns,
  and a timing query on sign-off's fast parasitics reads +0.16 ns at the background
  cache's worst input (``A_DIN[22]``) and +0.17 ns at the reference cache's.
- The lane's clock tree takes seven sinks a leaf, so that a spare flop can join any leaf
  (review case 45). A trial of the same at the top clocked its registers 0.14 ns later,
  and the AXI outputs missed setup by up to 1.50 ns, so the top keeps eight.
- The top's ECO keeps 0.05 ns of hold in shift, since a trial change on an earlier base
  took ``scan_in[0]``'s hold from +0.011 to -0.022 ns when its wires moved.
- The plans had their review (cases 44 to 51).

Judged at global route
----------------------

The lane routed globally with no overflow, and its setup before the ECO was +0.118 ns.
The top's global route left 254 tracks over capacity after the tree, against 279 in
release 1.3, with setup at +0.244 ns after the tree. The congestion map of a second
global route on the same database puts them on horizontal edges in two places: the
junction between the two write-combining buffers (x = 800 to 860 um, 183 of 191
tracks in that route) and the strap column at x = 980 um. Both sit in the strip's
rows above the buffers, where the strip's logic crosses between its west and east
halves and the TopMetal1 straps' via stacks take Metal3 and Metal5 tracks at every
rail. Detailed routing ended with no violation at both levels.

Two earlier candidate builds were judged the same way. The first, with spares on the
placement of release 1.3, left 284 tracks at the top and a sign-off setup and hold of
+0.042 ns there. The second, with the fixed pins, left 394 tracks and +0.011 ns of
shift hold at ``scan_in[0]``. Both were then rebuilt with the lane's seven-sink leaves
and the shift hold margin.

Sign-off
--------

A first release run of commit d0b2bbe, on the same layouts, ended with exit 2: both
levels passed sign-off, but the project's flat timing failed its constrained item on
710 unclocked register pins, the spare flops' tied clocks. Flat timing now leaves those
pins out and reports their count, and a test holds an unclocked design register beside
them to a failure. The run of 57946a7 then read::

   PASS  slack        42 of 42 items passed, 105 s
   SIGNOFF PASS mc_lane: 30 passed; not applicable: frozen, levels, faults, record
   PASS  slack        45 of 45 items passed, 69 s
   SIGNOFF PASS ickworth_mc: 31 passed; not applicable: frozen, faults, record
   constrained/func/slow_1p08V_125C     PASS  every endpoint timed, every register
                                              clocked by one clock; 710 spare flops
                                              with a tied clock left out
   build/handoff/MANIFEST.txt: 44 files, 3 estimated pin groups, flat timing PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Lane setup / hold, func (worst corner)
     - +0.163 / +0.037 ns
     - +0.165 / +0.124 ns
   * - Lane setup / hold, shift
     - +29.718 / +0.037 ns
     - +29.720 / +0.124 ns
   * - Top setup / hold, func
     - +0.446 / +0.101 ns
     - +0.043 / +0.105 ns
   * - Top setup / hold, shift
     - +5.233 / +0.101 ns
     - +4.958 / +0.083 ns
   * - Flat setup / hold, func
     - +0.163 / +0.037 ns
     - +0.032 / +0.051 ns
   * - Lane budgets, least margin max / min
     - 0.396 / 0.138 ns
     - 0.307 / 0.127 ns
   * - Global route overflow, lane / top
     - 0 / 279
     - 0 / 254
   * - IR, lane + top, VDD / VSS
     - 0.752% / 0.764%
     - 0.758% / 0.738%
   * - Power, top plus four lanes
     - 147.3 mW
     - 149.6 mW (29.81 mW a lane)
   * - Utilization, synthesized cells (floorplan check)
     - lane 54.2%, top 54.7%
     - lane 54.2%, top 54.8%
   * - Density with spares (floorplan check)
     - none
     - lane 56.6%, top 57.4%
   * - Standard cells of the routed level without fill, over free rows
     - lane 69.0%, top 77.6%
     - lane 70.1% (72.5% with spares), top 78.9% (81.5%)
   * - Clock insertion / skew slow, both levels
     - 2.853 / 0.391 ns
     - 2.938 / 0.358 ns

The top's setup fell from +0.446 to +0.043 ns, at ``u_axi_wr.beat_low[23]``, and flat
setup with it to +0.032 ns. The fixed pins changed the placement that the scan chains
are stitched on, and the lane's later clock (mean 1.503 ns against 1.463 ns) moved the
top's taps. Both levels still meet every bar, but the top has less setup margin than
in any release since 1.1.

Not run or not met
------------------

- The spares are not counted in the band, which stays at 54.2% and 54.8%.
- The top's global route (254 tracks) is under the plan's bound of 263 in this
  release, but its candidates ranged from 254 to 394 on nearly equal inputs. The
  overflow follows the placement across the junction and the strap columns, and no
  change to the grid or floorplan was tried for it.
- Density and fill are not checked, as before.
