Floorplan at 54%
================

The first full pass met timing and routed clean, but its top took 5.08 mm2
against the specification's 4.66 mm2 at most, with its strips 21.3% (north) and
37.4% (south) utilized against 54%. The strips had been sized by their tallest
object and ran the width of the die. This record judges the candidates for a
die at 54% in lanes and top, each at placement and by a global route of the
placed top before the clock tree, with the flow's routing hook. That is
``make -f flow/flow.mk top-place-grt`` for the committed floorplan. The earlier
candidates ran the same steps on variants of the floorplan scripts in a scratch
folder. All use the frozen netlists and the placed lane's views, except where
the table says routed.

Candidates
----------

.. list-table:: Placed top, before the clock tree
   :header-rows: 1

   * - Candidate
     - Arrangement
     - Setup WNS at placement (ns)
     - Global route, tracks over capacity
     - Die above 100%
   * - 1
     - Row store and three write and read units south, north strip of 49 um with
       ``syn_in``, ``res_route``, ``ring_node``, ``cfg_regs``, ``pic_ctrl``
     - -5.06
     - 63,429
     - 21.6%
   * - 2
     - As 1, north strip of 38 um with ``res_route``, ``ring_node``, ``cfg_regs``
     - -2.38
     - 35,304
     - 15.8%
   * - 3
     - One strip of 91 rows along the south edge, lanes against the north edge,
       syntax and residual pins over the channels
     - -2.78
     - 1,714
     - 7.6%
   * - 3 C
     - As 3, row store between the two write buffers
     - -2.84
     - 5,286
     - 9.2%
   * - 3 B
     - As 3, decoded write buffer at 100 um, 30 um between macros
     - -2.54
     - 2,587
     - 7.8%
   * - 3 K2
     - As 3, one site of padding on every cell in global placement
     - -2.73
     - 2,267
     - 7.6%
   * - 3 K4
     - As 3, a 10 um band above each SRAM's pin edge kept free of rows
     - -2.79
     - 2,624
     - 7.9%
   * - 3 K6
     - As 3, TopMetal1 straps of the strip 150 um apart instead of 50 um
     - -2.38
     - 1,351
     - 7.7%
   * - 4 (committed)
     - One strip of 89 rows; strap pairs a quarter of a lane pitch apart, one pair up
       each channel; timing-driven global placement; lane pins for blocks, fills and
       misses in the lane's west 380 um; no rows in the channels; 60 um between the
       write buffers; routed lane views
     - -0.07
     - 157
     - not reported

The two-strip candidates failed for two reasons that no setting can remove. Every
unit that could go north has wide paths to units that must stay south beside their
macros, and several of those paths are unregistered: ``syn_in`` feeds the motion
vector predictor's cone directly (-5.06 ns at placement, crossing the lane row
twice), and ``pic_ctrl`` feeds the predictor and the write master (-2.83 ns). A
north strip of 40 to 50 um, which is what the remaining units fill at 54%, then
has to carry the residual bus to all four lanes and the ring's configuration
wires down the channels, and both overflowed along its whole length::

   [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill,
   up to 400% near (576.0, 1670.4) um.

One strip pools the horizontal tracks of all buses. The lanes reach the north
edge, so the syntax and residual pins stand over the channels and their wires run
straight down them to the front ends.

What moved candidate 3 to 4
---------------------------

- Global placement now weighs timing. The regions of the two-strip floorplan were
  the reason to leave it off, and with one strip it took placed setup from -2.78 to
  -0.07 ns, mostly on the AXI ports and the fill bus.
- Each TopMetal1 strap drops a via stack to every rail. At 50 um they took about 6%
  of the routing resource; a quarter of a lane pitch (167.16 um) keeps the strip's
  drop a small part of its share.
- The first full run of the one-strip floorplan found the supply over the lanes cut
  off from the strip (PSM-0069 in the placement report), since no strap ran up a
  channel any more. One VDD and VSS pair now runs up the middle of each channel.
- 323 of lane 3's 471 pins stood over the PLL keep-out, and the band between the
  keep-out and the lane was the tightest area of the die (128%). The lane's block,
  fill and miss pins are now in its west 380 um.
- Both write buffers spread their data pins over their whole width, so the output
  merge writes them across 1.4 mm, and their junction was the worst spot left. They
  now stand 60 um apart, with rows between them, and the decoded picture's buffer at
  100 um from the west edge. Without rows in that gap the route was worse (240
  tracks).
- At 91 rows the strip was 52.5% utilized by the exact row count (the macros on the
  die's edge cut no rows below them), so it is 89 rows and the lane two rows taller.

Result
------

Candidate 4 is the committed floorplan. After the clock tree the flow's global
route leaves 228 tracks over capacity on 194 gcell edges (6 edges short of tracks),
against 717 in the first pass, all in the junction of the two write buffers.
Detailed routing clears them. Lanes 54.25% and top 54.67% by ``flow/floorplan_size.py``,
and the floorplan check reads 55.1% for the placed top (it counts the cells at
their synthesized area). The die is 2,634.72 x 1,761.48 um, 4,641,007 um2.

The overflow that is left was not removed: the global route of the committed floorplan
still reports 157 tracks over at placement and 228 after the clock tree, and
detailed routing started with it.
