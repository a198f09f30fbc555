Lane caches at the side edges
=============================

Release 1.1 left the lane's synthesized cells at 56.3% of its free rows, against the
specification's band of 54.0% to 55.0% (review case 29). Runs lane-side-1 to
lane-side-3 and lane-area-0 to lane-area-3 are three attempts at that figure inside the
unchanged outline. Every run took the frozen netlist of release 1.1 through
``make -f flow/flow.mk lane-grt`` on four threads, in a build folder of its own, with
only the floorplan, power grid or synthesis script changed; lane-side-1 went on to GDS
and sign-off, and lane-side-3 to GDS and the top's global route.

Cause
-----

In release 1.1 both caches stood stacked against the north edge in R0, so every net of
the far cache passed the near one. That needed a fenced channel of 40 um for the far
cache's 110 ties (7,874 um2 of rows) and two cell-free corridors of 30 um beside the
caches (17,620 um2), and it left about 300 um of the far cache's nets without a cell
beside them. Those rows were the difference between 54% and 56.3%.

Attempt 1: caches turned, one at each side edge
-----------------------------------------------

The macro's LEF allows every orientation. lane-side-1 turns both caches and stands
them at the north end, the reference cache in R90 against the west edge and the
background cache in MXR90 against the east edge, so both pin edges face the lane's
centre line 194.66 and 194.40 um away. The east cache is the west one mirrored, which
puts each data bit's pins at the same height on both. The tag store lies under the
caches, and the read walk and the filter up between them:

.. code-block:: text

   u_cache_bg.u_ram.u_macro   FW  x  508.80 to  627.58, y  1001.70 to  1418.34 um  passing nets 0
   u_cache_ref.u_ram.u_macro  W   x    0.96 to  119.74, y  1001.70 to  1418.34 um  passing nets 0

``flow/cache_crossings.py`` now counts the nets whose pins lie on both sides of a
cache, along either axis, within its span along the other. It gives 109 for release
1.1 (183 by the old count of nets across a cache's level) and 0 for the side plan. The
caches' Metal4 supply pins now run across the lane, so the Metal5 straps over them
went, and the lane's TopMetal1 straps cross the pins directly.

Detailed routing of lane-side-1 ended with no violation, and the turned Metal2 pins
were reached from Metal3 without trouble. Sign-off on the routed lane passed every
layout and timing check (``--only``, the function checks left out since the RTL did
not change)::

   PASS  electrical   19 of 19 items passed, 72 s
   slew/func/slow_1p08V_125C: 0 pins over; worst u_cache_bg.u_ram.u_macro/A_ADDR[6] 0.2766 ns (at most 0.5952)
   PASS  slack        42 of 42 items passed, 86 s
   drop/VDD: 0.18425 % (at most 1)     drop/VSS: 0.21817 % (at most 1)
   setup_slack_ns=0.2313 hold_slack_ns=0.05315

The rows freed by the corridors and the channel are more than the 54% needs: the lane
stands at 53.8%, 0.2 points under the band. The global route's congestion map (route
guides counted per 7.2 um gcell over the caches' height) shows the gcells in front of
each pin edge less loaded than the band between the caches, so the 10 um halo that the
rows stop short is enough:

.. list-table:: Mean route guides per gcell over the caches' height, lane-side-1
   :header-rows: 1

   * - Layer
     - First three gcells in front of the west pin edge
     - Same, east pin edge
     - Band between the caches, mean and most
   * - Metal2
     - 0.0, 0.0, 3.9
     - 1.3, 3.1, 4.1
     - 4.7, 6.7
   * - Metal3
     - 3.2, 3.3, 3.5
     - 3.2, 3.6, 3.1
     - 5.9, 7.5
   * - Metal4
     - 0.0, 0.7, 3.6
     - 0.9, 3.1, 4.5
     - 6.5, 9.0

The lane's own clock latency rose from 1.17 to 1.30 ns to 1.54 to 1.66 ns (slow, mean
1.603 ns), inside its 1.8 ns. The tree now reaches the two caches' clock pins 389 um
apart, near the north-west and north-east corners, and the filter's registers between
them. The top balances its lane taps to the new latency (record Release 1.2).

Each cache has a VSS strap near each end and a VDD strap over its array supply. Its
periphery supply, the 38.8 um of short ``VDD!`` pins beside the pin edge, reaches the
grid only through the four ``VDD!`` pins that run the cache's whole width; the LEF makes
them ports of one pin. lane-side-3 is lane-side-1 with the lane's TopMetal1 pairs
starting with VDD, which puts a VDD strap over each periphery band as well. The lane's
tree then came out at 1.35 to 1.46 ns, but the top built on it left 333 tracks over
capacity after global routing, against 136 on lane-side-1 and 263 in release 1.1, so
the release keeps lane-side-1's grid:

.. code-block:: text

   lane-side-1 top:  Total  785630  403264  51.33%   2 /  7 / 136
   lane-side-3 top:  Total  785630  398586  50.73%   3 /  4 / 333

Attempt 2: a wider halo on the pin edges
----------------------------------------

lane-side-2 adds a hard placement blockage of 10 um along each pin edge, beyond the
10 um halo. It takes 8,438 um2 of rows and puts the lane at 54.3%, inside the band.
But the map above gives no reason for it: the pin columns were already the least
loaded, and the blockage only moved the cells that had stood there. Global routing's
setup fell from +0.19 to +0.13 ns and the lane's tree grew by 0.1 ns. We did not take
it, since its only effect is to leave rows empty until the count enters the band.

Attempt 3: area recovery in synthesis and RTL
----------------------------------------------

The 3,745 um2 that the lane's cells grew with the budgets split into about 1,940 um2
caused by the budgets and about 1,800 um2 of run-to-run variation. Seven synthesis
seeds of each budget table gave means of 414,288 um2 (release 1.0 budgets) and
416,231 um2 (release 1.1), and the released netlist was the largest of its seven. The
lasting part is buffers in ``win_walk``, ``tag_store`` and ``blk_queue``.

.. list-table:: Synthesized cell area by unit (um2)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
     - Difference
   * - ``win_walk``
     - 156,162
     - 157,955
     - +1,793
   * - ``tag_store``
     - 53,431
     - 54,532
     - +1,100
   * - ``diff_filter``
     - 99,110
     - 99,554
     - +444
   * - ``blk_queue``
     - 24,051
     - 24,400
     - +349
   * - ``recon``
     - 8,544
     - 8,682
     - +138
   * - others
     - 72,628
     - 72,548
     - -80
   * - all
     - 413,969
     - 417,713
     - +3,744

The cause is in synthesis. Without a layout the sign-off helper's ``at_mean_arrival``
falls back to the plain clock, so synthesis counts port budgets from the clock source
while it also charges an estimated 0.597 ns of tree to the registers. Three outputs that
leave straight from a register (``blk_ready`` at 6.4 ns, ``rsd_ready`` at 6.0 ns and
``miss_valid`` at 5.9 ns) then read as missed by up to 0.108 ns, synthesis reports the
clock missed by 0.11 ns, and it speeds up everything else. At placement, where the
budgets count from the registers' clock, the same paths pass (``blk_ready`` +0.31 ns).

.. list-table:: Synthesis settings for area (release 1.1 RTL and constraints)
   :header-rows: 1

   * - Run
     - Setting
     - Cells and SRAMs (um2)
     - Setup at placement, global route (ns)
     - Cell area after global route (um2)
   * - lane-area-0
     - as released
     - 516,690
     - +0.315, +0.19
     - 635,448
   * - lane-area-1
     - ``set_clock_latency 0.0`` on ``clk`` in synthesis
     - 512,035
     - +0.357, +0.27
     - 639,496
   * - lane-area-2
     - synthesis goal area
     - 516,443
     - +0.335, +0.25
     - 637,876
   * - lane-area-3
     - lane-area-1 at high effort
     - 511,532
     - +0.328, +0.19
     - 653,407

lane-area-1 removes the cause and gives back 4,655 um2 of synthesized cells, but repair
puts the buffers back in the layout (+4,048 um2 after global route). On the side plan
it would take the lane from 53.8% to 53.1%, further under the band, so it is not
taken. The RTL holds nothing that the function does not need: a synthesis run free to
drop registers found none beyond those already dropped. The picture size travels in
each of the four block descriptors (64 bits, about 3,500 um2), and the block queue's
second entry (about 9,500 um2) could go only with a change of the lane's ports or of the
specification's queue depth. Both would also lower the figure.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Nets passing a cache
     - Overflow after the tree (tracks)
     - Setup at global route (ns)
     - Free rows (um2)
     - Utilization
     - Clock latency after the tree (ns)
   * - lane-route-4
     - release 1.1, stacked caches, channel and corridors
     - 109
     - 0
     - +0.19
     - 742,551
     - 56.3%
     - 1.13 to 1.20
   * - lane-side-1
     - caches turned at the side edges, 10 um halos
     - 0
     - 0
     - +0.19
     - 777,322
     - 53.8%
     - 1.49 to 1.58
   * - lane-side-2
     - as lane-side-1, 10 um more blocked along each pin edge
     - 0
     - 0
     - +0.13
     - 768,884
     - 54.3%
     - 1.62 to 1.69
   * - lane-area-1
     - as lane-route-4, synthesis without the tree estimate
     - 109
     - 0
     - +0.27
     - 742,551
     - 55.6%
     - not read

Overflow is the total of the global router's final congestion report, utilization the
floorplan check's figure, and the latency the tree builder's after the tree.

What stays open
---------------

The lane stands at 53.8%, 0.2 points under the band, with the side plan of lane-side-1.
The outline is fixed, the only rows left to take are halos that the congestion map does
not ask for, and the area attempts move the figure further down. The miss is listed in
``signoff/pending``. The top's global route and timing on the new lane are in the record
of release 1.2.
