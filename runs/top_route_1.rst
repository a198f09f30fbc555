Top from placement to routing
=============================

The top was taken from placement through its own clock tree to global and
detailed routing on the routed lane's views. The first global route of the
placed top (``make -f flow/flow.mk top-grt`` on the floorplan of run place-1)
failed, and it took a chain of floorplan and placement changes before the
router closed.

Cause
-----

The lanes' abstract closes every layer from Metal1 to TopMetal1 over the
lanes, so all of the top's wires share the two strips and the three 40 um
channels. The first global route read::

   [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 371%
   [WARNING GRT-1285] 679 nets must cross the edge of the area from (0.0, 0.0) to (2758.1, 252.0) um,
                      but at these settings the router counts 231 tracks across it

Two faults showed in the congestion map:

- The placer had put about 300 of the south strip's registers (``u_axi_rd``,
  ``u_axi_wr``, ``u_pix_merge``, ``u_miss_arb``) and their logic in the channels
  and the north strip, and every such cell pulled its strip's wires up a channel.
  The channels overflowed over their whole height.
- The bands in front of the SRAMs' pin edges, about 90 um high, carried the
  strips' wires along the die. Both write-combining buffers at the west end and
  the row store in the middle of the north edge narrowed the strips where most
  of those wires pass.

Fix
---

- The channels are closed to placement (``flow/ickworth_mc/rows.tcl``).
- Every cell is held in the strip of its unit during global placement
  (``flow/ickworth_mc/strips.tcl``): registers by name, other cells by the strip of
  the cells that they drive. The regions go again after global placement, and the
  scan chains are stitched again on the cells' final places, which took the
  wires between the strips from 201 to 63. Timing-driven global placement is off,
  since its buffers belong to no region.
- The row store moved to the west end of the north edge, with the syntax and
  residual pins east of it (``macros.tcl``, ``pins.tcl``).
- The background update's write-combining buffer moved to the east end of the
  south strip, 100 um short of the PLL keep-out. The decoded picture's stays at
  120 um from the west edge.
- The SRAMs' Metal5 straps are 33.6 um apart at the top, three times the lane's
  pitch, so that signals pass over the SRAMs on Metal5.
- Every gate behind an input pin gets an antenna diode, as do the lanes' edges,
  since sign-off's antenna check takes an input pin for no driver.
- Global routing reserves 30% of Metal2 and 10 to 15% of the other layers.

.. list-table:: Global routing of the top (overflow summed over gcell edges)
   :header-rows: 1

   * - Floorplan and placement
     - Horizontal
     - Vertical
     - Edges short of free tracks
   * - place-1 floorplan, open channels
     - 35,530
     - 23,581
     - failed
   * - write-combining buffers at the east end
     - 5,732
     - 5,205
     - 943
   * - channels closed to placement
     - 5,540
     - 1,938
     - 13 (9,365 on another placement)
   * - cells held in their strips
     - 7,563
     - 171
     - 78
   * - row store at the west end
     - 4,703
     - 235
     - 44
   * - buffers at both ends of the south strip
     - 3,259
     - 804
     - 11

Detailed routing started at the last state with the router's estimate of
0.7 tracks too many in a crowded gcell, and went from 6,174 violations to none
in ten iterations. An earlier start, at 8,440 of horizontal overflow, diverged
(33,719, then 470,829 and 623,292 violations) and was stopped.

Clock tree
----------

The tree is the one of ``flow/top_clock_tree.tcl``: a root buffer beside the
core clock's multiplexer, which stands beside the PLL keep-out level with the
PLL's CLKOUT pin, a trunk to the centre of the four lane pins, west and east
branches to the lanes' taps, and one wire up the channel between lanes 1 and 2
to a split in the north strip. The register taps, one for each lane column in
each strip, get the tree builder's trees. Each register tap is held against
the lanes' pin arrival plus the lanes' own latency (1.48 ns at the slow
corner, midway between 1.28 and 1.68 in the lane's view) by buffers in front
of it. The SRAMs' clock pins hang on nets of the register tree that lead the
registers by about 0.4 ns, since their read data take 5.6 ns at the slow
corner. The ring tree gets 13 buffers at its root, so that in shift, where
both trees run on ref_clk, it arrives with the core tree.

The taps were balanced on estimated wires. On extracted wires they came apart
by up to 0.21 ns and the ring tree by 0.25 ns, so the ECO balances them again
before it mends timing.

Result
------

The flow (``make -f flow/flow.mk top-final``) rebuilds the top from its
synthesized netlist to the merged GDS in under 6 minutes on four threads
(synthesis adds about a minute):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - floorplan and placement
     - 25 s
   * - clock tree, signal trees and balance
     - 28 s
   * - global route and repair
     - 31 s
   * - detailed route
     - 2 min 32 s
   * - ECO (clock round and one timing round)
     - 1 min 3 s
   * - final report and GDS merge
     - 13 s

Timing in the flow's mode on extracted wires (capacitance scaled by 1.12 and
0.88 for the corners)::

   eco before   setup wns slow -0.615   hold wns fast +0.096
   eco: ring tree -0.272 ns against the core's in shift, +2 buffers
   eco: 25 ports meet logic unbuffered, 2 failures of slack or limits
   eco: timing_1, 931 cells new or resized, 1462 nets routed again
   eco after    setup wns slow +0.104   hold wns fast +0.097

.. list-table:: Core clock from u_pll/CLKOUT
   :header-rows: 1

   * - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
   * - top registers
     - 2.766 to 2.964, mean 2.869
     - 1.048 to 1.131, mean 1.090
   * - lane clock pins
     - 1.372 to 1.397
     - 0.507 to 0.521
   * - lane registers (pin plus the view's latency)
     - 2.65 to 3.08
     - 1.05 to 1.21
   * - SRAM clock pins
     - 2.367 to 2.623
     - 0.925 to 0.985
   * - clk_out
     - 2.907
     - 1.098

From these the insertion is at most 3.08 ns and the spread over both levels
0.43 ns at the slow corner (0.16 ns at the fast one), against 5.1 and 0.7, and
clk_out arrives 38 ps after the registers' mean (8 ps at the fast corner).
These figures take the lane's latency from its view; the flat check of both
levels was not run here.

Open after this run
-------------------

- The global router still reports overflow in the bands over the write-combining
  buffers; the flow lets it pass (``-allow_congestion``) because detailed routing
  clears it. No run has global routing without overflow on this floorplan.
- The floorplan document still gives the earlier places of the row store, the
  background update's buffer and the syntax and residual pins.
