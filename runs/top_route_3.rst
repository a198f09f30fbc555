Lane and top at 54%, from placement to routing
==============================================

Runs lane-route-3 and top-route-3 are the lane and the top of the floorplan at 54%
(record Floorplan at 54%), built by ``make -f flow/flow.mk lane-final top-final`` on
four threads from the frozen netlists. The lane is 628.80 x 1425.06 um with every
pin on its south edge, and the top 2634.72 x 1761.48 um with one strip along the
south edge. Both are built with the flow's extraction in OpenROAD and the top's
final timing read by sign-off's timer in each mode and corner (commit 58d0f92).

Lane
----

.. list-table:: Lane, flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - placement
     - +0.426
     - 
     - 54.3% by the floorplan check, 67.7% placed with scan flops
   * - global route after the tree
     -
     -
     - 5,488 tracks over capacity on 2,560 gcell edges, 3.5% of the die above 100%
   * - routed, before the ECO
     - -0.086
     - +0.065
     - detailed routing left no violation
   * - after the ECO
     - +0.182
     - +0.086
     - 0 DRC, 0 antenna

The lane's clock reaches its registers 1.691 to 2.001 ns after its pin (mean
1.853 ns at the slow corner, ``flow/lane_latency.tcl``), which the top balances
against.

The lane's global route is over capacity in the two columns beside the cache
stack (x 0 to 106 um and 523 to 629 um, up to 440 um from the south edge) and
along the south edge. Every lane pin now stands on the south edge, since the lanes
reach the die's north edge, and every wire between the pins and the logic above
the caches has to pass those columns: the SRAMs close Metal1 and Metal3 and most of
Metal2 and Metal4. The previous lane, with blocks and residuals on its north edge,
had no such overflow. Four changes were each tried to the global route, and none
took the overflow under 4,400 tracks:

.. list-table::
   :header-rows: 1

   * - Lane variant
     - Tracks over capacity
   * - committed: blocks, fills and misses in the west 380 um
     - 5,488
   * - pins spread over the whole south edge
     - 5,057
   * - blocks and residuals west, fills, misses and outputs east
     - 4,447
   * - columns beside the caches closed to cells
     - 4,659 (utilization 60.2%, over the ceiling)
   * - columns at a placement density of 50%
     - global route stopped with congestion

Detailed routing clears it in every case, and the committed lane routes with no
violation. The overflow stands open.

Top
---

.. list-table:: Top, flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - placement
     - -0.070
     -
     - 55.1% by the floorplan check
   * - global route of the placed top
     -
     -
     - 157 tracks over capacity
   * - global route after the tree
     -
     -
     - 228 tracks over on 194 gcell edges, 6.9% of the die above 100%
   * - routed, before the ECO
     - -0.466
     - +0.101
     - detailed routing left no violation
   * - after the ECO
     - +0.102
     - +0.101
     - 0 DRC, 0 antenna; 2.73 m of wire

The ECO (``flow/top_eco.tcl``) ran in two passes and mended these classes:

- Clock balance: each of the four register taps lost one buffer (they stood
  0.07 to 0.14 ns after the lanes' mean), and the ring tree's root gained three
  (-0.441 ns against the core tree in shift).
- Port buffers: 17 ports met logic without a buffer after repair and stitching,
  and got one back.
- Capacitance: ``miss_data`` pins of lane 0 drove up to 0.34 pF against the
  lane's 0.30 pF limit.
- Setup: the block bus from ``blk_dispatch`` to lanes 0 and 1 (-0.466 ns,
  ``u_lane0/blk_data[142]``).
- Hold in shift, in the second pass on the shift mode's constraints: the scan
  inputs into the ring flops that head the chains (-0.120 ns at the fast
  corner, ``scan_in[0]`` into ``u_clk_rst.u_ring_reset_sync.stage1``), which the
  flow's constraints time only in shift.

The first pass took 479 cells new or resized and routed 825 nets again, the
second 105 cells and 173 nets.

Timing of the final layout with sign-off's timer, one mode and corner a session
(``reports/final/MODE_CORNER``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.106
     - +0.355
   * - func, fast
     - +1.959
     - +0.101
   * - shift, slow
     - +4.843
     - +0.355
   * - shift, fast
     - +6.227
     - +0.079

The global route still leaves 228 tracks over capacity after the tree, all at
the junction of the two write buffers, whose data pins spread over their whole
width. Detailed routing starts with it and clears it; this stands open.
