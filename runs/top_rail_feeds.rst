Rail feeds in the strip
=======================

The top's global route after the clock tree has overflowed since release 1.0. The record
Top grid in the strip and the global-route overflow placed 126 of release 1.4's 187
horizontal tracks over on the gcell edges under the strip's TopMetal1 pairs, where each
pair drops a via stack to every rail, and most of the vertical ones in the mouth of the
gap between the write buffers. We tried fixes in the top's grid and floorplan scripts.
Two are carried here: the strip's rails are joined on Metal2 and fed through one stack
in eight, and placement holds the gap's mouth to 30% density. They remove that cause at
the first global route, but the repair at global route can still end with more overflow
than the base, and the utilization check fails.

Every run below is ``make -f flow/flow.mk top-grt`` in a build of its own from the
synthesized netlist of the head (commit 67a7590, with the lane's clock gates), four
threads, with the placement seed given as ``GLOBAL_PLACEMENT_ARGS="-random_seed N"``.
Seed 1 is the default draw. Trials were switched in by pointing the flow's hook
variables at trial copies of the scripts, and the kept fix was then run again from the
committed scripts, which gave the same figures as its trial at seeds 1 to 3.

Figures
-------

Tracks over capacity are read twice. The first figure is the router's final congestion
report (``GRT-0096``) of the first global route, as in the earlier records. The second is
the router's count of tracks over the adjusted capacity once the repair at global route
has ended, which is what the ``5_1_grt`` database holds. Setup WNS is the repair's own
table before and after it (slow corner), and hold WNS is the hold repair's final row
(fast corner, repaired to a margin of 0.1 ns).

Cause
-----

The base has 400 stacks on each net. Each takes a Metal3 and a Metal5 track, so the
router gives the edges under a pair 25 horizontal tracks against 29 to 31 elsewhere in
the strip. The strip carries about 800 crossing nets along most of its length, so those
edges overflow first, and the junction pair at x = 813 um stands where both buffers'
buses cross. The gap's mouth is the second place. The placer fills the gap's rows, and
their wires leave it through the mouth, where the vertical capacity is 9 to 25 tracks.

In the router's report after the repair (edges over the adjusted capacity), the base
had 42 to 296 tracks on the pair edges and 34 to 163 vertical tracks in the gap's mouth.

Fix
---

``flow/ickworth_mc/rail_feeds.tcl`` runs after the grid is built, on the shapes that the
grid generator drew, found by their net and layer:

- Every rail keeps its via to Metal2. A Metal2 strap, as wide as that via (0.7 um), joins
  them up each strap's column of rows.
- The rest of the stack stays only on the rails within 7.56 um above a multiple of
  60.48 um, one VSS and one VDD rail in every eight pairs. Both nets use the same band,
  so their stacks fall in the same gcells. 50 stacks of each net remain.
- A placement blockage covers each Metal2 strap. Without it, legalization reported 28
  spare cells under the straps (``DPL-0010``), since a cell there loses its pin access.

``flow/ickworth_mc/pre_place.tcl`` then adds a placement blockage at 30% density over
the gap between the write buffers and 50 um above them, found from the two buffers.
``check_power_grid`` finds every shape of ``VDD`` and ``VSS`` connected on the
``5_1_grt`` database of each kept run.

Results
-------

.. list-table:: Global route after the tree, seeds 1 to 6 (tracks; ns)
   :header-rows: 1

   * - Run
     - Tracks over, first route (H / V)
     - Tracks over after repair
     - Setup WNS before / after repair
     - Hold WNS after repair
   * - base
     - 164 (62 / 102), 210 (181 / 29), 144 (114 / 30), 381 (366 / 15), 1079 (1009 / 70),
       274 (234 / 40)
     - 471, 350, 120, 534, 980, 331
     - -0.073 / +0.351, -0.008 / +0.309, -0.135 / +0.438, -1.502 / +0.243, -0.126 / +0.210,
       +0.007 / +0.256
     - +0.103, +0.101, +0.100, +0.100, +0.100, +0.101
   * - rail feeds and mouth (kept)
     - 72 (66 / 6), 63 (59 / 4), 56 (48 / 8), 208 (202 / 6), 127 (123 / 4), 30 (22 / 8)
     - 145, 171, 49, 332, 2373, 478
     - -0.133 / +0.305, -0.182 / +0.065, -0.114 / +0.367, -0.048 / +0.246, -0.298 / +0.030,
       -0.239 / +0.213
     - +0.101, +0.100, +0.101, +0.100, +0.103, +0.100

The first route's overflow falls at every seed, from a mean of 375 (144 to 1079) to 93
(30 to 208). In the report after the repair, the pair edges hold 4 to 54 tracks (161 at
seed 5) against 42 to 296, and the gap's mouth 0 to 49 vertical tracks against 34 to 163.
What remains at the first route is horizontal,
at capacities of 29 and 31, along the decoded picture's buffer's pin edge west of the
junction (x = 600 to 810 um, y = 120 to 200 um) and in the west half of the strip. That
is the strip's own demand, and it moves with the draw.

The figure after the repair at global route does not follow. It is lower at seeds 1 to
4 (median 252 against 411 over six seeds), but at seeds 5 and 6 the repair leaves 2373
and 478 tracks against 980 and 331, most of them at capacity 29 between x = 420 and
510 um, near y = 273 um. In a box of 90 x 100 um there, seed 5 holds 40 ``cfg_regs``
cells and 51 repair buffers, where the base holds 12 ``cfg_regs`` cells. We did not find
why. Setup after that repair stays positive at every seed, but its mean is +0.204 ns
against +0.301 ns, and seeds 2 and 5 read +0.065 and +0.030 ns.

Static drop
-----------

Sign-off's IR check needs the routed top, so we compared grids with the layout tool's
own analysis (``analyze_power_grid``) on the ``5_1_grt`` databases, at the typical
corner with its default activity (47.5 to 48.3 mW), fed at the TopMetal2 straps. It
reads absolute figures of its own, so only the ratio counts.

.. list-table:: Worst static drop, layout tool at global route, seed 1 (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - base, full stacks
     - 18.6
     - 18.4
   * - stacks every fourth rail of each net
     - 26.2
     - 25.8
   * - stacks every eight rail pairs
     - 33.9
     - 35.2
   * - kept (the same, with the mouth)
     - 39.4
     - 37.6

The kept grid reads 2.1 and 2.0 times the base. Release 1.4.2's sign-off figures at the
top were 0.546% (``VDD``) and 0.423% (``VSS``), so we expect about 1.2% and 0.9% against
the top's share of 2%.

Tried and dropped
-----------------

- Lower density in the gap's mouth alone, seeds 1 and 2: 395 and 894 tracks at the first
  route, 720 and 847 after repair, worse than the base at the same seeds. The mouth only
  pays once the pair columns are relieved.
- Stacks every fourth rail of each net, counted along the column, without the shared
  band and the mouth: 254, 90 and 88 tracks, 991, 92 and 382 after repair. Each net's
  stacks fell in different gcells, so half the pair edges kept the lower capacity.
- Stacks every eight rail pairs in the shared band, without the mouth: 148, 69 and 65
  tracks, 349, 118 and 253 after repair, with up to 160 vertical tracks left in the
  mouth.
- A Metal2 strap 0.3 um wide inside one site, so that its blockage takes one site
  instead of two. Continuous, seeds 1 and 2: 23 and 135 tracks, 26 and 322 after repair,
  setup after repair +0.134 and +0.026 ns. Cut into bands of eight pairs, seeds 1 to 4:
  107, 239, 47 and 54, and 1349 to 1613 after repair at seeds 2 and 3, with setup after
  repair of +0.022 to +0.221 ns and the layout tool's drop 1.7 to 2.4 times the base. The
  narrow strap was not kept. Its setup before the repair at global route read -0.47 to -1.56 ns at every
  seed, where the base read -0.01 to -0.14 ns at seeds 1 to 3, and we did not find why.
- Moving the junction pair off the column was not tried: with one stack in eight the
  junction column no longer overflows.

Utilization
-----------

The strap blockages take 4,075 um2 of the strip's rows. The floorplan check then reads
55.2% (265,668 um2 in 481,509 um2 of free rows) against 54.7% for the base and fails
its 55% ceiling by 0.2 points. The narrow strap read 55.0% and passed by 0.03 points.

Not run
-------

- No run was routed in detail, and sign-off's IR check did not run on the new grid.
  The drop figures above are the layout tool's, at global route.
- Detailed routing may still find no access to pins beside the Metal2 straps. The
  router's pin-access step was not run.
- The floorplan check fails on utilization as long as the outline stays.
- The hot spot that the repair at global route leaves at seeds 5 and 6 was not
  diagnosed, and zero overflow was reached at no seed.
