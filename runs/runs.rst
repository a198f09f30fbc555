Runs
====

Each run that decided something has a record beside this table. Timing is at the
slow corner for setup and the fast corner for hold, with 5% derates and 0.22 ns of
setup uncertainty, clocks ideal before the clock tree. Utilization is synthesized cell
area over free row area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-width
     - 6fb20ed
     - ``mc_lane``
     - synthesis at 2, 3 and 4 samples a cycle
     - +0.06 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 413,969 at 2
   * - place-1
     - 5d09afc
     - ``mc_lane``
     - global placement, func and shift
     - +0.25 func, +29.8 shift
     - 0
     - -0.17
     - not run
     - not run
     - 414,131 (54.2%)
   * - place-1
     - 5d09afc
     - ``ickworth_mc``
     - global placement, func and shift
     - -0.13 func, +5.07 shift
     - -0.13 func
     - -0.26
     - not run
     - not run
     - 224,367 in the strips (20.4% north, 31.3% south)
   * - scan-1
     - c8cf8b8
     - ``mc_lane``
     - global placement, chains flushed
     - +0.25
     - 0
     - -0.17
     - not run
     - not run
     - as place-1
   * - scan-1
     - c8cf8b8
     - ``ickworth_mc``
     - global placement, chains flushed
     - -0.37
     - -1.55
     - -0.26
     - not run
     - not run
     - as place-1
   * - lane-route-1
     - c26d3c7
     - ``mc_lane``
     - routed, GDS and views; gate copies, skew bound 0.3 ns
     - +0.23
     - 0
     - +0.07
     - 0
     - 0, 1 port without buffer
     - 541,553 (72.0%)
   * - lane-route-1
     - c26d3c7
     - ``mc_lane``
     - routed, GDS and views; strong inverters, port buffers
     - +0.54
     - 0
     - +0.07
     - 0
     - 0
     - 543,598 (72.2%)
   * - lane-signoff
     - c26d3c7
     - ``mc_lane``
     - whole sign-off, func and shift; open on the mutants' bar
     - +0.54 func, +30.1 shift
     - 0
     - +0.072 func, +0.073 shift
     - 0
     - 0
     - 543,598 (72.2%)
   * - top-route-1
     - 85c8530 and later
     - ``ickworth_mc``
     - routed, ECO, GDS merged with the lane's; flow's mode
     - +0.10 (ECO)
     - 0
     - +0.10
     - 7% of the die over, 0.8 tracks a crowded gcell; cleared in detailed routing
     - 0
     - 392,649
   * - top-signoff-1
     - 85c8530 and later
     - ``ickworth_mc``
     - whole sign-off; fails on clk_out, port antenna, lane scan inputs
     - +0.025 func, +5.27 shift
     - 0
     - +0.029
     - as top-route-1
     - 0
     - 389,380
   * - top-signoff-2
     - 85c8530 and later
     - ``ickworth_mc``
     - whole sign-off, func and shift; open on the lane's level
     - +0.037 func, +5.28 shift
     - 0
     - +0.057 func, +0.039 shift
     - as top-route-1
     - 0
     - 392,649
   * - top-route-2
     - ea683da
     - ``ickworth_mc``
     - routed on the measured lane latency, kit cut resistances, port buffers at their
       ports, 72-row south strip; flow's mode
     - +0.127 (ECO)
     - 0
     - +0.052
     - 717 tracks in the bands over the write buffers (4.8% of the die over); cleared in
       detailed routing
     - 0
     - 392,281
   * - clean-signoff
     - a57037c
     - ``mc_lane``
     - ``make signoff`` from a clean checkout; whole sign-off, func and shift; open on the
       mutants' bar
     - +0.536 func, +30.09 shift
     - 0
     - +0.072 func, +0.073 shift
     - 0
     - 0
     - 543,598 (72.2%)
   * - clean-signoff
     - a57037c
     - ``ickworth_mc``
     - same run; whole sign-off, func and shift; open on the lane's level, failed on the
       recorded wire length; own checks all pass but strip utilization
     - +0.214 func, +5.35 shift
     - 0
     - +0.071 func, +0.057 shift
     - as top-route-2
     - 0
     - 392,281
   * - top-signoff-3
     - 59feb9e
     - ``ickworth_mc``
     - whole sign-off of the top of clean-signoff with ``--record``; open on the lane's
       level only
     - +0.214 func, +5.35 shift
     - 0
     - +0.071 func, +0.057 shift
     - as top-route-2
     - 0
     - 392,281
   * - clean-signoff-2
     - 4b5b38d
     - both
     - ``make signoff`` from a clean checkout again, exit 0; lane open on the mutants'
       bar, top open on the lane's level only
     - as clean-signoff
     - 0
     - as clean-signoff
     - as top-route-2
     - 0
     - as clean-signoff
   * - floorplan-54
     - f308967
     - ``ickworth_mc``
     - placement and a global route of the placed top, nine candidates of the floorplan
       at 54% (record Floorplan at 54%)
     - -5.06 to -0.07
     - not kept
     - not judged
     - 63,429 to 157
     - not run
     - 265,921 synthesized (55.1%)
   * - lane-route-3
     - 58d0f92
     - ``mc_lane``
     - routed, ECO, GDS and views at 628.80 x 1425.06 um, every pin south
     - +0.182
     - 0
     - +0.086
     - 5,488 after the tree
     - 0
     - 542,979 (72.2%)
   * - top-route-3
     - 58d0f92
     - ``ickworth_mc``
     - routed, ECO in func and shift, GDS; one strip, 2634.72 x 1761.48 um; timing read
       with sign-off's timer
     - +0.106 func, +4.84 shift
     - 0
     - +0.101 func, +0.079 shift
     - 228 after the tree
     - 0
     - as release-1.0
   * - release-1.0
     - fe3f055
     - both
     - ``make signoff`` from a clean checkout, exit 0, then ``make handoff``; SIGNOFF PASS
       at both levels, every own check passes
     - lane +0.274, top +0.106 func; top +4.843 shift
     - 0
     - lane +0.082, top +0.101 func; top +0.079 shift
     - as top-route-3
     - 0
     - lane 542,979, top 377,223
   * - release-1.0 at the tag
     - 22a2a33
     - both
     - ``make signoff`` from a clean checkout of ``v1.0``, exit 0, record check included,
       then ``make handoff``; SIGNOFF PASS at both levels
     - as release-1.0
     - 0
     - as release-1.0
     - as top-route-3
     - 0
     - as release-1.0
   * - lane-fp-1 to lane-fp-19
     - a3daca3, c521465
     - ``mc_lane``
     - global route after the tree of nineteen lane floorplans (record Lane floorplan from
       its data flow)
     - -0.085 to +0.595 at global route
     - not kept
     - not judged
     - 1,628 to 0
     - not run
     - 53.9% to 58.2%
   * - top-jn-1 to top-jn-8
     - 7616493, e932fb4
     - ``ickworth_mc``
     - global route after the tree of seven floorplans of the write-buffer junction and
       the strip's narrow via stacks (record Top junction)
     - +0.071 to +0.460 after the tree
     - not kept
     - not judged
     - 19,148 to 168
     - not run
     - 54.8% to 55.8%
   * - lane-route-4
     - 3678a69
     - ``mc_lane``
     - routed, GDS and views: caches against the north edge, corridors, budgets by port
       group
     - +0.085 (flow), +0.156 (sign-off)
     - 0
     - +0.052 (flow), +0.055 (sign-off)
     - 0 after the tree
     - 0
     - 536,476 (56.3% synthesized)
   * - top-route-4
     - 3678a69
     - ``ickworth_mc``
     - routed, ECO in func and shift, GDS; closed against the lane's budget views;
       narrow via stacks in the strip
     - +0.163 func, +5.305 shift
     - 0
     - +0.094 func, +0.094 shift
     - 263 after the tree
     - 0
     - 378,598 (54.8% synthesized)
   * - release-1.1
     - 80cd871
     - both
     - ``make signoff`` from a clean checkout with ``--record``, exit 0, 40 minutes; SIGNOFF
       PASS at both levels, every own check passes, the lane budget check included
     - lane +0.156, top +0.163 func; top +5.305 shift
     - 0
     - lane +0.055, top +0.094 func; top +0.094 shift
     - lane 0, top 263
     - 0
     - lane 536,476, top 378,598
   * - release-1.1 at the tag
     - 293f074
     - both
     - ``make signoff`` from a clean checkout of ``v1.1``, exit 0, record check included,
       then ``make handoff`` (44 files); SIGNOFF PASS at both levels
     - as release-1.1
     - 0
     - as release-1.1
     - as release-1.1
     - 0
     - as release-1.1
   * - lane-side-1
     - 771c82e
     - ``mc_lane``
     - routed, GDS, views and layout sign-off (``--only``): caches turned at the side
       edges (record Lane caches at the side edges)
     - +0.19 (global route), +0.231 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0 after the tree
     - 0
     - 542,050 (53.8% synthesized)
   * - lane-side-2
     - on 771c82e, not kept
     - ``mc_lane``
     - global route after the tree: lane-side-1 with 10 um more blocked along each pin edge
     - +0.13
     - 0
     - not judged
     - 0
     - not run
     - 54.3% synthesized
   * - lane-side-3
     - on 771c82e, not kept
     - ``mc_lane``
     - routed, GDS, and the top to its global route: lane-side-1 with the TopMetal1
       pairs starting with VDD
     - not judged
     - not judged
     - not judged
     - lane 0, top 333 after the tree
     - not run
     - 53.8% synthesized
   * - lane-area-0 to lane-area-3
     - on 293f074, not kept
     - ``mc_lane``
     - synthesis settings for area, each to global route on release 1.1's floorplan
     - +0.19 to +0.27
     - 0
     - not judged
     - 0
     - not run
     - synthesized 511,532 to 516,690 with the caches
   * - top-route-5, first ECO
     - 771c82e
     - ``ickworth_mc``
     - routed and ECO on the lane of lane-side-1, hold padded where it met
     - -1.009 (flow, func)
     - -3.921
     - +0.023
     - 136 after the tree
     - 0
     - not judged
   * - top-route-5
     - c100736
     - ``ickworth_mc``
     - ECO again with hold repaired only where it fails, GDS, layout sign-off
       (``--only``)
     - +0.079 func (sign-off)
     - 0
     - +0.023 func (sign-off)
     - 136 after the tree
     - 0
     - 382,390 (54.9% synthesized)
   * - top-strap-1
     - on c100736, not kept
     - ``ickworth_mc``
     - routed and ECO with the west strap pair asked for in the grid script
     - -0.367 (flow, func)
     - not judged
     - +0.050
     - 319 after the tree
     - not run
     - not judged
   * - top-eq-1, top-eq-2
     - f0e3d5c
     - ``ickworth_mc``
     - the synthesized top proved equal to its RTL (release 1.1's netlist, then release
       1.2's)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 15,498 and 15,535 cells
   * - release-1.2
     - 72db83b
     - both
     - ``make signoff`` from a clean checkout with ``--record`` and the lock check run,
       exit 0; SIGNOFF PASS at both levels, every own check passes, the lane's
       utilization pending (a first run from 2795fc2 failed the rebuilt check on stale
       views)
     - lane +0.231, top +0.079 func; top +5.212 shift
     - 0
     - lane +0.053, top +0.023 func; top +0.023 shift
     - lane 0, top 136
     - 0
     - lane 542,048, top 382,392
   * - release-1.2 at the tag
     - de6b718
     - both
     - ``make signoff`` from a clean checkout of ``v1.2``, exit 0, lock and record checks
       included, then ``make handoff`` (44 files, flat timing passing); SIGNOFF PASS at
       both levels
     - as release-1.2
     - 0
     - as release-1.2
     - as release-1.2
     - 0
     - as release-1.2
   * - lane-outline-1
     - 5901327
     - ``mc_lane``
     - routed, GDS, views and layout sign-off (``--only``): the outline derived again for
       the side plan, 630.72 x 1409.94 um (record Outline for the side-cache lane)
     - +0.13 (global route), +0.163 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0 after the tree
     - 0
     - 536,984 (54.2% synthesized)
   * - top-outline-1
     - 5901327
     - ``ickworth_mc``
     - routed, ECO and GDS on lane-outline-1's views, die 2642.40 x 1746.36 um
     - +0.139 (flow, after the ECO)
     - 0
     - +0.089 (flow)
     - 279 after the tree
     - 0
     - 380,692 (54.7% synthesized)
   * - outline-check-1
     - 5901327
     - both
     - ``make signoff`` from a clean checkout, without ``--record``: every check but the
       record passes at both levels (power and wire length moved), every own check passes
     - lane +0.163, top +0.446 func; top +5.233 shift
     - 0
     - lane +0.037, top +0.101 func
     - lane 0, top 279
     - 0
     - as lane-outline-1, top-outline-1
   * - release-1.3
     - 68607bb
     - both
     - ``make signoff`` from a clean checkout with ``--record`` and the lock check run,
       exit 0; SIGNOFF PASS at both levels, every own check passes, ``signoff/pending``
       empty
     - lane +0.163, top +0.446 func; top +5.233 shift
     - 0
     - lane +0.037, top +0.101 func
     - lane 0, top 279
     - 0
     - as lane-outline-1, top-outline-1
   * - release-1.3 at the tag
     - fb9a092
     - both
     - ``make signoff`` from a clean checkout of ``v1.3``, exit 0, lock and record checks
       included, then ``make handoff`` (44 files, flat timing passing); SIGNOFF PASS at
       both levels
     - as release-1.3
     - 0
     - as release-1.3
     - as release-1.3
     - 0
     - as release-1.3
   * - lane-hold-1
     - b012a73
     - ``mc_lane``
     - routed and ECO on lane-outline-1, sign-off's slack check only (record Lane hold
       margin at the caches)
     - +0.115 (sign-off)
     - 0
     - +0.122 (sign-off)
     - 0 after the tree
     - router 0, sign-off not run
     - 640,267 placed (635,961 before the ECO)
   * - pins-1
     - 3ec4870
     - ``mc_lane``
     - routed views, pins from the table, pin check passes placed and routed
     - +0.044
     - 0
     - +0.012
     - 0
     - 0
     - 417,876 (54.2%)
   * - pins-1
     - 3ec4870
     - ``ickworth_mc``
     - global placement on pins-1's lane, pins from the table, pin check passes
     - -0.253
     - -0.738
     - -0.194
     - not run
     - not run
     - 265,322 (54.6%)
   * - spares-1
     - 12cdaa7
     - both
     - spares on release 1.3's placement, routed, sign-off's slack and electrical checks
     - lane +0.317, top +0.042
     - 0
     - lane +0.050, top +0.042
     - lane 0, top 284
     - 0
     - lane 1,292 and top 867 spare cells added
   * - candidate-1
     - 9d4f91b
     - both
     - spares, fixed pins and the lane's hold margin, routed, sign-off's slack,
       electrical, clocks and constraint checks
     - lane +0.165 (flow), top +0.228
     - 0
     - lane +0.112 (flow), top +0.011 shift
     - lane 0, top 394
     - 0
     - as release-1.4 but for the tree
   * - top-leaf-7
     - f3049bc (trial)
     - ``ickworth_mc``
     - the top's tree at seven sinks a leaf, routed; not taken
     - -1.502 at ``axw_wdata[119]``
     - not read
     - +0.090
     - 277
     - 0
     - not read
   * - release-1.4 first
     - d0b2bbe
     - both
     - ``make signoff`` from a clean checkout with ``--record``, exit 2: SIGNOFF PASS at both
       levels, flat timing's constrained item failed on 710 spare flop clocks
     - as release-1.4
     - 0
     - as release-1.4
     - as release-1.4
     - 0
     - as release-1.4
   * - release-1.4
     - 57946a7
     - both
     - ``make signoff`` from a clean checkout with ``--record`` and the lock check, exit 0;
       SIGNOFF PASS at both levels, every own check passes; ``make handoff`` 44 files
     - lane +0.165, top +0.043 func; top +4.958 shift; flat +0.032
     - 0
     - lane +0.124, top +0.105 func, +0.083 shift; flat +0.051
     - lane 0, top 254
     - 0
     - lane 563,651, top 398,981 (sign-off)
   * - function-eco-1
     - eb40087 on base 9d4f91b
     - ``ickworth_mc``
     - metal-only ECO for START_LOST on the 1.4 candidate's routed top, final report,
       sign-off's frozen, equiv, rtl and slack (record START_LOST by a metal-only change)
     - +0.224 (+0.228 base)
     - 0
     - +0.082 (+0.083 base)
     - not run
     - router 0, antennas 0
     - base's, no cell added or moved
   * - release-1.4.1 first
     - 39a2bbb
     - both
     - ``make signoff`` from a clean checkout with ``--record``, exit 0, SIGNOFF PASS at both
       levels; ``make handoff`` stopped, the top's results emptied by the placed check
     - as release-1.4.1
     - 0
     - as release-1.4.1
     - not run (metal-only)
     - 0
     - as release-1.4.1
   * - release-1.4.1
     - b75b14a
     - both
     - ``make signoff`` from a clean checkout with ``--record`` and the lock check, exit 0;
       SIGNOFF PASS at both levels with the frozen check, every own check passes;
       ``make handoff`` 44 files
     - lane +0.165, top +0.040 func; top +4.958 shift; flat +0.029
     - 0
     - lane +0.124, top +0.105 func, +0.083 shift; flat +0.052
     - not run (metal-only); 0 cells moved, 392 nets rerouted
     - 0
     - release 1.4's, 9 spare gates and 1 spare flop used
   * - release-1.4.2
     - d8747cf
     - both
     - ``make signoff`` from a clean checkout with ``--record`` and the lock check, exit 0;
       SIGNOFF PASS at both levels with the frozen check, every own check passes;
       ``make handoff`` 44 files; power on the paced workload, 125.8 mW
     - as release-1.4.1
     - 0
     - as release-1.4.1
     - not run (layouts of release 1.4.1, byte for byte)
     - 0
     - as release-1.4.1
   * - release-1.4.2 tag
     - 0b7d205
     - both
     - ``make signoff`` from a clean checkout of ``v1.4.2`` with ``--record`` and the lock
       check, exit 0, SIGNOFF PASS at both levels, figures and DEFs as release-1.4.2;
       ``make handoff`` 44 files; ``make power-breakdown`` the same tables
     - as release-1.4.1
     - 0
     - as release-1.4.1
     - not run
     - 0
     - as release-1.4.1
   * - top-setup-loss
     - 57946a7 (base)
     - ``ickworth_mc``
     - release 1.4's databases timed at each stage, clock tree to final (record Setup lost
       between the clock tree and the route at the top)
     - +0.244 tree, +0.140 global route, -0.375 routed, +0.032 final
     - 0 final
     - +0.083 at global route
     - 254
     - not run
     - base's
   * - top-grid-pair
     - bd2e215
     - ``ickworth_mc``
     - global route after the tree, the west pair drawn by the grid script, seeds 1 to 3
       (record Top grid in the strip)
     - +0.109 / +0.339 / +0.308 at global route
     - 0
     - +0.064 / +0.102 / +0.102
     - 234 / 433 / 382 (base 254 / 197)
     - not run
     - not read
   * - top-grid-half
     - bd2e215 with the pairs at half the lane pitch (trial)
     - ``ickworth_mc``
     - global route after the tree, seeds 1 to 3; not taken, 12.5% drop in the layout
       tool's analysis against 3.0% for the base
     - -0.193 / +0.079 / +0.325 at global route
     - -0.193
     - +0.079 / +0.095 / +0.095
     - 268 / 200 / 242
     - not run
     - not read
   * - top-feeds-base
     - 67a7590
     - ``ickworth_mc``
     - global route after the tree, seeds 1 to 6 (record Rail feeds in the strip)
     - +0.351 / +0.309 / +0.438 / +0.243 / +0.210 / +0.256 after the repair at global route
     - 0
     - +0.100 to +0.103
     - 164 / 210 / 144 / 381 / 1079 / 274; 471 / 350 / 120 / 534 / 980 / 331 after the
       repair
     - not run
     - not read
   * - top-feeds
     - 2b1e69d
     - ``ickworth_mc``
     - global route after the tree, rails joined on Metal2 with one stack in eight pairs
       and the gap's mouth at 30% density, seeds 1 to 6; the floorplan check reads 55.2%
     - +0.305 / +0.065 / +0.367 / +0.246 / +0.030 / +0.213 after the repair at global route
     - 0
     - +0.100 to +0.103
     - 72 / 63 / 56 / 208 / 127 / 30; 145 / 171 / 49 / 332 / 2373 / 478 after the repair
     - not run
     - not read
   * - top-clock-gates
     - d8e4eee
     - ``ickworth_mc``
     - synthesis on release 1.4.2's lane views, with the function checks and the paced
       runs on the RTL (record Clock gates at the top)
     - +0.15 (estimate), +0.17 before
     - not judged
     - not run
     - not run
     - not run
     - 241,500 synthesized (266,039 before)

   * - lane-gate-1
     - 77350ea
     - ``mc_lane``
     - final layout, gating in synthesis only (record Clock gating at both levels)
     - +0.005 after the ECO
     - 0
     - +0.113
     - 0
     - 0
     - 479,663 synthesized
   * - lane-gate-2
     - e94cdb5
     - ``mc_lane``
     - final layout with the idle and slot gates
     - +0.063 after the ECO
     - 0
     - +0.130
     - 0
     - 0
     - as lane-gate-1
   * - lane-gate-3
     - 19bef4a
     - ``mc_lane``
     - final layout with the repair margins; sign-off's slack, electrical and power
     - +0.171 sign-off
     - 0
     - +0.126 sign-off
     - 0
     - 0
     - 382,163 synthesized (LEF sizes)
   * - top-gate-1
     - 19bef4a
     - ``ickworth_mc``
     - final layout of the 1.4.2 top RTL on the gated lane
     - 0.000 after the ECO
     - 0
     - +0.120
     - 164
     - 0
     - 266,147 synthesized
   * - top-gate-2
     - 6d8c3fc
     - ``ickworth_mc``
     - final layout with the top's RTL gates; sign-off's slack, power, clocks
     - +0.486 sign-off
     - 0
     - +0.100 sign-off
     - 168
     - 0
     - 241,366 synthesized
   * - top-gate-3
     - d613bac
     - ``ickworth_mc``
     - final layout, gates moved up their taps' trees
     - +0.217 after the ECO
     - 0
     - +0.158
     - 140
     - 0
     - as top-gate-2
   * - top-gate-4
     - 0dee53a
     - ``ickworth_mc``
     - final layout, no router repair, rail feeds; sign-off's slack, grid, IR, routing, clocks
     - +0.140 sign-off
     - 0
     - +0.075 sign-off
     - 53
     - 0
     - as top-gate-2
   * - top-gate-5
     - 928dfd5
     - ``ickworth_mc``
     - final layout, second pass of the gate move
     - +0.290 after the ECO
     - 0
     - not read
     - 22
     - 0
     - as top-gate-2
   * - release-1.5 first
     - 42f77dc
     - both
     - ``make signoff`` from a clean checkout with ``--record`` and the lock check: SIGNOFF PASS lane, SIGNOFF FAIL top on DRC rule NW.b (record Release 1.5)
     - +0.171 lane, +0.137 top
     - 0
     - +0.126 lane, +0.062 top
     - lane 0, top 22
     - 1,184 NW.b at the top
     - 381,093 top placed
   * - release-1.5 tag
     - 65c6e96
     - both
     - ``make signoff`` from a clean checkout of ``v1.5`` with ``--record`` and the lock check, exit 0, SIGNOFF PASS at both levels; ``make handoff`` 44 files; ``make power-breakdown``
     - +0.171 lane, +0.137 top, +0.136 flat
     - 0
     - +0.126 lane, +0.062 top, +0.074 flat
     - lane 0, top 22
     - 0
     - as release-1.5 first
   * - release-1.6 first
     - ee0e9fd
     - both
     - ``make signoff`` from a clean checkout with ``--record`` and the lock check: SIGNOFF PASS at both levels, own clock check FAIL on skew, 0.788 ns (record Release 1.6)
     - +0.171 lane, +0.177 top, +0.165 flat
     - 0
     - +0.126 lane, +0.068 top, +0.002 flat
     - lane 0, top 26
     - 0
     - 383,700 top (sign-off cell area)
   * - release-1.6 tag
     - 337ef68
     - both
     - ``make signoff`` from a clean checkout of ``v1.6`` with ``--record`` and the lock check, exit 0, SIGNOFF PASS at both levels and every own check; ``make handoff`` 44 files; ``make power-breakdown``
     - +0.171 lane, +0.181 top, +0.180 flat
     - 0
     - +0.126 lane, +0.096 top, +0.096 flat
     - lane 0, top 51
     - 0
     - 382,930 top (sign-off cell area)
Hold at placement is read before the clock tree and its hold repair, so those figures
only show where buffers will go. The top's routed runs and its whole sign-off runs are in their own records (Top from
placement to routing, its second pass, Top sign-off, Clean sign-off, Floorplan at 54%,
Lane and top at 54%, Release 1.0, Lane floorplan from its data flow, Top junction, Release 1.1, Lane caches at
the side edges, Release 1.2, Outline for the side-cache lane, Release 1.3, Pins fixed
from release 1.3, Lane hold margin at the caches, Release 1.4, START_LOST by a
metal-only change, Release 1.4.1, Release 1.4.2, Setup lost between the clock tree and the route at the top,
Top grid in the strip and the global-route overflow, Rail feeds in the strip, Clock gates at the top, Clock gating at both levels, Release 1.5 and Release 1.6).
