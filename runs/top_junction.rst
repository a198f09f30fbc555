Global-route overflow at the write-buffer junction
==================================================

The top's south strip holds every unit above the south-edge macros. In the
top of release 1.0 (run top-route-3) the global route after the clock tree ends
with 228 tracks over capacity. We measured where and why and tried seven
floorplan candidates at the global route after the clock tree (runs top-jn-1 to
top-jn-7, each ``make -f flow/flow.mk top-grt`` in a build of its own on four
threads, with the lane of release 1.0), then changed the strip's power grid
(top-jn-8), which is what the release keeps.

Measurement
-----------

The router's final report of the base run::

   Metal2          132150         56469           42.73%             0 /  3 / 44
   Metal3          188524        107757           57.16%             2 /  0 / 58
   Metal4          186376         88477           47.47%             0 /  3 / 53
   Metal5          269924        140915           52.21%             2 /  0 / 73
   Total           776974        393618           50.66%             4 /  6 / 228
   [INFO GRT-9011] Tightest area (763.2, 273.6) (792.0, 302.4) um: 125% of what detailed routing can fill

The congestion report lists 89 horizontal edges (131 tracks) and 60 vertical
ones (97 tracks). 197 of the 228 tracks lie between x = 700 and 900 um, in
three places:

- a column of horizontal overflow one or two gcells wide at x = 806 to 821 um,
  from the buffers' halo (y = 137 um) up to the lanes (y = 326 um)
- horizontal overflow along the pin edge of the decoded picture's buffer,
  x = 748 to 813 um, y = 137 to 151 um
- vertical overflow in the mouth of the 60 um gap, x = 799 to 857 um,
  y = 108 to 144 um

The column is the TopMetal1 pair of the core grid at x = 812.88 and 818.88 um,
which stands on the gap's west edge. Each strap drops a via stack to every rail
through Metal2 to Metal5, and the router's capacities in the early congestion
reports show what that costs: 25 to 27 horizontal tracks per gcell edge in that
column against 29 elsewhere in the strip, and 9 to 15 vertical ones against 24.
Every other strap pair in the strip (x = 980, 1147, 1482 and the channel pair at
646 um) shows the same dip.

The SRAMs close Metal1 to Metal4 over their whole area, so above them only
Metal5 runs, and the gaps between the macros are the only way down to it. The
vertical overflow in the gap's mouth is the router taking wires down to Metal5
over the buffers.

The strip itself is nearly full along most of its length. The number of nets
whose pins lie on both sides of a vertical cut is 740 to 855 from x = 540 to
1400 um (855 at 840 um, 838 at 1280 um), against about 25 gcells of 29 tracks
of Metal3 and Metal5 between the halos and the lanes. At the cut x = 812 um,
796 nets cross:

.. list-table:: Nets across x = 812 um (base run, through buffers)
   :header-rows: 1

   * - From
     - To
     - Nets
   * - ``blk_dispatch``
     - ``blk_data`` pins of lanes 0 and 1 (some also lane 2)
     - 165
   * - ``axi_rd``
     - ``fill_*`` pins of lanes 1 to 3 (some also lane 0)
     - 127
   * - ``axi_rd``
     - ``axi_rd`` (miss queue, offsets, credits)
     - 90
   * - ``res_route``
     - ``rsd_*`` pins of lanes 0 and 1
     - 68
   * - lane 0 ``pix_*``
     - ``pix_merge``
     - 55
   * - ``pix_merge`` and ``axi_wr``
     - ``A_DIN``, ``A_ADDR``, ``B_ADDR`` of both buffers, ``B_DOUT`` to the
       return multiplexer of ``axi_wr``
     - about 80
   * - lanes 0 and 1 ``miss_*``
     - ``miss_arb``
     - 50
   * - ``axi_wr``, ``cfg_regs``
     - own logic, ``axw_*`` ports, PLL controls
     - about 70

The block and fill buses each go to all four lanes, so they cross every cut
between lane 0 and lane 3 once wherever their drivers stand. Both buffers take
the same write bus (``wcb_wr_data``, ``wcb_wr_addr``, ``wcb_wr_en``) and the same
read address from ``ickworth_mc``, so every one of those nets spans the
junction, whichever buffer comes first. In the overflowing edges themselves the
block bus is 16% of the net uses, the fill bus 13%, ``axi_rd``'s own logic 10%,
the merge's writes to the decoded picture's buffer 7%, lane 0's pixels 6% and
``axi_wr``'s own logic 7%.

The placement is a draw as much as a floorplan: the same scripts with the
placer's seed at 2 and 3 end with 305 and 356 tracks, and the worst place
moves to the strap columns at 646, 980 and 1482 um. Every candidate was
therefore run with the default placement and with seeds 2 and 3.

Candidates
----------

Runs top-jn-1 to top-jn-7, in the order below.

- Shift (``shift8``). The decoded picture's buffer moved 8.48 um east, so that
  the junction pair stands over its halo and drops no stacks into the gap. The
  column stays, since the pair still drops stacks in the strip. One draw, 303.
- Gap without rows (``gapclear``). ``rows.tcl`` removes the gap's rows below the
  halo tops, so that the gap is a routing channel without cells or stacks. The
  vertical overflow in the mouth stays, from wires going down to Metal5 over
  the buffers. 283 on average, against 296 for the base.
- Wider gap (``gap77``). 77 um between the buffers and 20 um to the row store,
  as far east as the ``ref_clk`` pin stretch allows (83.5 um left it no slot,
  PPL-0076). More rows in the junction draw more cells into its mouth. Worse in
  every draw, 422 on average.
- Wider gap without rows (``gap77clear``). 352 on average.
- No stacks under the junction pair (``strapcut``). Rows, and so rails, removed
  under the pair at x = 809.88 to 821.88 um over the strip's whole height. The
  horizontal column at the junction is gone (3 to 8 tracks where there were 80
  to 117), the gap's vertical overflow is not, and the strip's next pairs take
  the overflow. 257 on average. It only shows the cause, since it changes the
  grid: the rails on either side are then fed from one end only.
- Merge between the buffers (``mergejunction``). An inclusive region of 300 um
  over the junction for the 506 registers of ``pix_merge``. All four lanes'
  pixel buses then run to the junction: 15,000 to 19,000 tracks over. The
  merge belongs near the lanes' pixel pins, where the placer puts it.
- Background buffer first (``bgfirst``). The two buffers have the same
  connections, so this is another placement draw. One draw, 420.

.. list-table:: Global route after the clock tree (tracks over capacity) and placement
   :header-rows: 1

   * - Run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
     - Edges at x 740 to 900
     - Setup WNS after the tree (ns)
     - Setup WNS placed (ns)
     - Placed instances
     - Utilization
   * - base, seeds 0 / 2 / 3
     - 44 / 46 / 65
     - 58 / 64 / 94
     - 53 / 62 / 60
     - 73 / 133 / 137
     - 228 / 305 / 356
     - 197 / 75 / 120
     - 0.295 / 0.387 / 0.071
     - -0.070 / -0.142 / -0.022
     - 19,910
     - 55.1%
   * - shift8, seed 0
     - 40
     - 83
     - 62
     - 118
     - 303
     - 234
     - 0.298
     - -0.443
     - 19,903
     - 54.8%
   * - gapclear
     - 52 / 41 / 31
     - 58 / 49 / 76
     - 67 / 45 / 44
     - 108 / 99 / 178
     - 285 / 234 / 329
     - 185 / 144 / 30
     - 0.455 / 0.388 / 0.428
     - -0.045 / -0.002 / -0.434
     - 19,876
     - 55.7%
   * - gap77
     - 47 / 55 / 56
     - 176 / 156 / 105
     - 43 / 95 / 79
     - 156 / 147 / 151
     - 422 / 453 / 391
     - 233 / 285 / 80
     - 0.439 / 0.386 / 0.306
     - 0.054 / -0.105 / -0.217
     - 19,946
     - 54.8%
   * - gap77clear
     - 60 / 54 / 75
     - 45 / 82 / 84
     - 69 / 60 / 73
     - 98 / 160 / 195
     - 272 / 356 / 427
     - 141 / 108 / 35
     - 0.321 / 0.284 / 0.345
     - 0.137 / -0.162 / -0.163
     - 19,879
     - 55.8%
   * - strapcut
     - 88 / 68 / 62
     - 16 / 39 / 73
     - 80 / 54 / 64
     - 34 / 65 / 127
     - 218 / 226 / 326
     - 146 / 97 / 91
     - 0.421 / 0.450 / 0.460
     - -0.349 / 0.032 / -0.140
     - 19,984
     - 55.5%
   * - mergejunction
     - 2152 / 1668 / 1715
     - 7913 / 6379 / 6146
     - 2427 / 2014 / 1989
     - 6656 / 5959 / 5553
     - 19148 / 16020 / 15403
     - 5027 / 3226 / 3554
     - 0.052 / 0.372 / 0.338
     - -0.419 / -0.076 / -0.040
     - 20,326
     - 55.1%
   * - bgfirst, seed 0
     - 69
     - 115
     - 99
     - 137
     - 420
     - 267
     - 0.223
     - 0.073
     - 19,936
     - 55.1%

Instances are those of the default draw. Utilization is the floorplan check's
figure on the placed DEF with the synthesized netlist. Every run passes every
item of that check (macros against the south edge in MX, pins facing north, the
decoded buffer at least 100 um from the west edge, PLL place, keep-out empty and
blocked). Setup is met after the tree in every run.

Via stacks two cuts wide (top-jn-8)
-----------------------------------

The measurement points at the strip's TopMetal1 pairs: a stack as wide as the 4 um strap
takes every vertical track under it and part of the horizontal ones beside it, in every
row it crosses. ``flow/ickworth_mc/pdn.tcl`` now gives each via of the stacks two columns
of cuts, as the lane's grid does (record Lane floorplan from its data flow). On the lane
of release 1.1, with the top rebuilt from synthesis, the global route after the tree
ends with 168 tracks over capacity (Metal2 11, Metal3 69, Metal4 15, Metal5 73), and 263
on the release's own lane (top-route-4: Metal2 12, Metal3 94, Metal4 14, Metal5 143),
against 228, 586 and 799 in three builds of the old grid on the same floorplan. The gap's mouth and the
junction column are gone. What is left lies along the strip at x = 600 to 1,000 um and
1,400 to 1,600 um, at every height of the strip, where the buses of the table above run.
Detailed routing clears it, as before.

Conclusion
----------

The overflow is not a property of the junction alone. The strip carries 740 to
855 crossing nets over most of its length, close to what Metal3 and Metal5 hold
between the halos and the lanes, and each TopMetal1 pair of the core grid takes
four horizontal and about fifteen vertical tracks from every gcell it crosses.
The junction is where the default draw hits first, because the pair at 812.88
um coincides with the busiest cut and the gap's mouth. Moving, widening or
emptying the gap, reordering the buffers and placing the merge between them
move the overflow or add to it.

Only ``strapcut``, which removes the junction pair's stacks, clears the junction
column, and it does so by removing rails. Narrow stacks (top-jn-8) keep the grid whole,
and the overflow was 168 and 263 tracks in the two builds with them; a build's placement
moves it by about 100 tracks either way, so the gain is not certain. Zero is not reached: the strip carries about 800
crossing nets along most of its length, near what Metal3 and Metal5 hold between the
macros' halos and the lanes. The overflow stays open with that figure and cause.

Open points:

- Three draws are few. The spread of the base alone is 228 to 356, so a
  candidate within about 100 tracks of it is not distinguishable.
- ``strapcut`` was not checked for static drop, and no candidate was taken
  through detailed routing.
- The layer reserves of the routing hook (Metal3 15%, Metal5 10%) were left
  alone: lowering them would only hide the overflow from the router's count.
