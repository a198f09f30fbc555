Ickworth-MC floorplan
=====================

The subsystem is laid out at two levels. Each lane is hardened once and placed
four times in R0, in a row across the die, between a north strip and a south
strip that hold the top's own logic and SRAMs. The lane is sized so that the
standard cells of its synthesis fill 54% of its free row area, which is the
core's rows less the macros and the 10 um by which rows stop short of each
macro. The lanes then fix the die, and the strips are set by their macros, so
the top's utilization is measured against the same target rather than chosen.

``flow/floorplan_size.py`` does the arithmetic from the synthesis cell reports
of both levels::

   python3 flow/floorplan_size.py build/mc_lane/synth/synth_cells.txt \
     build/ickworth_mc/synth/synth_cells.txt

   lane cells 413969 um2, free rows 768697 um2, utilization 53.9%
   lane 659.52 x 1360.8 um
   die 2758.08 x 1840.86 um (aspect 1.498), south strip 272.16 um, north strip 207.90 um
   top cells 265921 um2, free rows 1098369 um2, utilization 24.2%

Its figure for the top counts the channels and the halos around the lanes as
free, so the Utilization section below takes the top's figures from the
placed layout instead. The flow's hooks find every macro, pin group and the
PLL by query, so a change of size moves them with the outline.

Lane
----

Outline
~~~~~~~

The die is 3:2, and four lanes with three channels of 40 um span its width, so
the lane's width fixes its height::

   die width  = 4 W + 3 x 40
   die height = die width / 1.5
   H          = die height - south strip - north strip

The south strip is 272.16 um and the north strip at least 207.32 um (see Top). The
lane's core is its outline less two sites (0.96 um) at each side and one row at
the top and bottom, and its free rows are that core less each cache with its
halo (436.64 x 138.78 um, 60,597 um2). The lane's width is then the smallest
for which the free rows hold the synthesized cells at 54%, rounded up to the
0.48 um site, and its height is rounded up to the 3.78 um row. Synthesis of the
lane gives these figures at each filter width:

.. list-table::
   :header-rows: 1

   * - ``SAMPLES_PER_CYCLE``
     - Cells
     - Registers
     - Standard-cell area
     - Lane outline at 54%
   * - 2
     - 22,961
     - 5,098
     - 413,969 um2
     - 659.52 x 1360.80 um
   * - 3
     - 25,351
     - 5,117
     - 436,815 um2
     - 672.96 x 1398.60 um
   * - 4
     - 26,273
     - 5,086
     - 444,351 um2
     - 677.28 x 1409.94 um

The cell counts include the two caches. The lane is built at the package's
width of 2 (run synth-width), in an outline of 659.52 x 1360.80 um with its core
from (0.96, 3.78) to (658.56, 1357.02) um (``flow/mc_lane/config.mk``). At width
2 the lane needs 413,969 / 0.54 = 766,609 um2 of free rows, and the model gives
768,697 um2 (53.9%). The placed lane's own rows come to 764,407 um2, which hold
414,131 um2 of synthesized cells at 54.2% by the floorplan check.

Flops are 60% of the synthesized area (249,765 um2). The swap to scan flops adds
14.5 um2 a flop, about 74,000 um2, and placement adds buffers, so the placed
lane's cells fill 67.7% of its free rows and the routed lane's 70.8%, with the
clock tree, hold buffers, port buffers and diodes. Sign-off reports 543,598 um2
of cells, 72.2% of the core with the caches (run lane-signoff).

Caches
~~~~~~

Both caches (416.64 x 118.78 um) are centred across the lane in its lower
half, which leaves columns of 121.44 um on either side.
``flow/mc_lane/macros.tcl`` asks for a 60 um band below the reference cache and
an 80 um band between the two, and puts each cache on the row grid:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place (lower left)
     - Pins face
   * - ``u_cache_ref/u_ram/u_macro``
     - MX
     - 121.44, 64.26 um
     - north
   * - ``u_cache_bg/u_ram/u_macro``
     - R0
     - 121.44, 264.60 um
     - south

The 81.56 um band between the two pin edges holds the tag store and the
lockstep read pipe, so that the address, write data and read data of both
caches stay short and alike. The 64 um band below holds the fill buffers and
the output registers along the south pins, and the columns beside the caches
join it to the datapath above. The caches end at 383.38 um, well below the
lane's middle at 680.4 um.

Pins
~~~~

``blk_*`` and ``rsd_*`` are on the north edge. Every other pin, the clock and
reset included, is on the south edge, so that data flow north to south.
``flow/mc_lane/pins.tcl`` sets only the edges and keeps each data bus in bit
order. The pin placer chooses the places, on Metal2 and Metal4. In the routed
lane (x from the lane's west edge):

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Span (um)
   * - ``rsd_*``
     - north
     - Metal2
     - 115.68 to 277.92
   * - ``blk_*``
     - north
     - Metal2, Metal4
     - 417.12 to 573.60
   * - ``pix_*``
     - south
     - Metal4
     - 28.32 to 92.64
   * - ``fill_*``
     - south
     - Metal2, Metal4
     - 63.84 to 396.00
   * - ``scan_en``, ``rst_n``, ``clk``
     - south
     - Metal2
     - 314.40, 321.12, 423.84
   * - ``miss_*``
     - south
     - Metal2
     - 530.40 to 587.04
   * - ``scan_in``, ``scan_out``
     - south
     - Metal2, Metal4
     - 27.36 to 603.36

Power
~~~~~

Metal1 rails run along the rows. TopMetal1 straps 4 um wide at a 50 um pitch
cross them and are the lane's supply pins. The SRAMs' supply pins run upright
on Metal4, so Metal5 straps 2 um wide at an 11.2 um pitch cross each cache and
join its pins to the TopMetal1 straps above.

Lane port budgets
-----------------

Every data port of the lane is registered inside the lane, and the top drives
every lane input from a register and takes every lane output into a register.
A path across the lane boundary is therefore one register-to-register path,
split at the lane pin, with 7.482 - 0.22 = 7.26 ns to share. The top's side
carries the long wires: the fill bus and the block and residual buses are
shared by four lanes over up to 1.5 mm, and the lanes' outputs travel as far
to the south strip. The lane's side is a port buffer and the short wire from
the pin to a register near it.

.. list-table::
   :header-rows: 1

   * - Part of the path (slow corner)
     - Top side
     - Lane side
   * - Clock to output of the launching register
     - 0.45 ns
     - 0.45 ns
   * - Wire and repeaters, up to 1.5 mm with four loads
     - 1.2 ns
     -
   * - Port buffer and wire inside the lane, up to 0.3 mm
     -
     - 0.4 ns
   * - Skew between the levels' registers (clock target)
     - 0.7 ns
     -
   * - Setup of the capturing register
     - 0.2 ns
     - 0.2 ns

For a lane input the top's side needs about 2.4 ns and the lane's about 0.6 ns,
and for a lane output about 2.1 ns and 0.85 ns, so the top gets the larger
share. Every budget counts from the lane's mean register clock. The figures
below are those of ``constraints/mc_lane.sdc``.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Input delay (min, max)
     - Output delay (min, max)
     - Time left inside the lane
   * - ``blk_*``, ``rsd_*``, ``fill_*``, ``miss_*``, ``pix_*``
     - 0.0, 4.5 ns
     - 0.0, 4.5 ns
     - 2.76 ns
   * - ``scan_in``, ``scan_out``
     - 0.0, 4.5 ns
     - 0.0, 4.5 ns
     - 2.76 ns
   * - ``rst_n``
     - 0.0, 3.0 ns
     -
     - 4.26 ns for the lane's reset tree
   * - ``scan_en`` (not in func)
     - 0.0, 3.0 ns
     -
     - 4.26 ns for the lane's enable tree

``rst_n`` comes from the top's core reset synchronizer and ``scan_en`` from the
top's port through the top's buffer tree. Both fan out to every flop of the lane,
so the lane keeps most of the cycle for its own tree. The top's ``scan_en`` port
has 1.0 ns and its ``scan_in`` and ``scan_out`` ports 2.0 ns
(``constraints/ickworth_mc.sdc``), which leaves the top's tree 2.0 ns to the
four lanes. A minimum of 0.0 ns on both sides means that no data may change
before the mean clock edge, which is what each level's hold repair holds.

Inputs are driven by ``sg13g2_buf_2`` and the clock by ``sg13g2_buf_8``, a
leaf buffer of the top's tree. Outputs see 15 fF, a repeater at the pin. The
lane's timing views are written without the drivers, because the timing model
would count a driving cell into every arc.

Both sides hold in the routed layouts. The lane's worst setup path in run
lane-signoff has 0.536 ns to spare (``fill_pic`` to a copy of a fill buffer's
clock gate), and its port registers' clocks spread 0.156 ns about their mean.
The top's worst in the clean sign-off run has 0.214 ns, from the picture
width in ``pic_ctrl`` to the motion-vector median, and the flat check across
both levels finds 0.262 ns on its worst path through a lane's edge.

Top
---

Outline and strips
~~~~~~~~~~~~~~~~~~

The die is 4 x 659.52 + 3 x 40 = 2758.08 um wide. A height of 2758.08 / 1.5 =
1838.72 um rounds up to 487 rows, so the die is 2758.08 x 1840.86 um (1.498:1,
5.08 mm2), with its core on the die edge (``flow/ickworth_mc/config.mk``).

The south strip is 72 rows (272.16 um). The PLL, 30 um from the south edge with
its 30 um keep-out ring, reaches 210 um and sets the first 66 rows. Six more
rows give the bands over the write-combining buffers the horizontal tracks that
every wire along the strip needs (record Top from placement to routing, second
pass), and leave 62.16 um above the ring. Lane 3 runs to the east edge over the
keep-out, and its clock pin, its ``miss_*`` pins and one scan pair lie above
the ring, so their wires use that band. The north strip takes the rest of the
3:2 outline, 1840.86 - 272.16 - 1360.80 = 207.90 um: the row store's 118.78 um
and a band of about 89 um in front of its pins for its own wires and the lanes'
north pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place (lower left, um)
   * - ``u_lane0`` to ``u_lane3``
     - R0
     - x = 0, 699.52, 1399.04, 2098.56, y = 272.16
   * - ``u_mv_pred/u_row_store/u_macro``
     - R0
     - 0, 1722.08 (north-west corner)
   * - ``u_wcb_dec/u_ram/u_macro``
     - MX
     - 300.00, 0
   * - ``u_wcb_bg/u_ram/u_macro``
     - MX
     - 1715.04, 0
   * - ``u_pll``
     - R0
     - 2548.08, 30.00

Every SRAM faces its pins to the strip's logic. The row store stands at the
west end of the north edge, so that the band under its pin edge carries only
lane 0's north pins and the blocks and residuals for the other lanes run in the
strip's full height. The decoded picture's write-combining buffer starts 300 um
from the west edge, so that the AXI masters' port registers (about 38,700 um2)
stand at the strip's full height beside the west pins and their 128-bit buses
stay out of the band over the buffer. The background update's buffer stands at
the east end of the strip, 100 um short of the keep-out for the clock and reset
logic there. Each buffer leaves a band of about 135 um above it. The row store
and the background buffer took these places in the record Top from placement to
routing, where the first floorplan, with both buffers at the west end and the
row store in the middle, did not route, and the strip's height and the decoded
picture's buffer theirs in that record's second pass.

Rows, channels and strip regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows run across the die and stop 10 um short of every macro and lane, and they
are removed from the PLL keep-out and one site beyond it
(``flow/ickworth_mc/rows.tcl``). The channels between the lanes therefore still
hold rows, about 20 um wide and 79,688 um2 in all, but a hard placement blockage
covers each channel from the lanes' south edge to their north edge. The routed
top of run top-route-2 has no cell in the channels. They carry the wires
between the strips and the clock riser, because the lanes' abstract closes every
layer from Metal1 to TopMetal1 over the lanes.

During global placement two regions hold every cell in the strip of its unit
(``flow/ickworth_mc/strips.tcl``):

.. list-table::
   :header-rows: 1

   * - Strip
     - Units
   * - south
     - ``axi_rd``, ``axi_wr``, ``miss_arb``, ``pix_merge``, ``wcb_dec``, ``wcb_bg``,
       ``ring_node``, ``cfg_regs``, ``pic_ctrl``, ``clk_rst``
   * - north
     - ``syn_in``, ``mv_pred``, ``blk_dispatch``, ``res_route``

A register belongs to its unit by name. Other cells join the strip where most
of the cells that they drive stand, working back from the registers, so that a
path changes strip once, at the register that launches it. The port buffers
belong to no region, and the regions leave them a 40 um band along the west
edge and one along the north edge. The south region ends at the keep-out. The
regions go after global placement (``flow/ickworth_mc/strips_release.tcl``),
because later steps add buffers of no region, and the scan chains are stitched
again on the cells' places.

The ports are buffered after these regions are set, so the port buffers join
no region. Global placement left many of them over the lanes, and legalizing
took those to the nearest rows, often in the far strip: in the first routed top
(run top-signoff-2) 53 output paths of the west and south edges left the south
strip for a buffer in the north strip and came back, crossing the lane row
twice. ``strips_release.tcl`` therefore moves each port's buffer to its port
before legalizing. In the routed top of run top-route-2 every unit's cells stand
in their strip, and 69 nets have pins in both strips, none of them a port's. They
are the block and residual paths from the south strip's read side to the north
units, with their repair buffers, and the clock riser.

PLL keep-out
~~~~~~~~~~~~

The ring 30 um around the PLL, from (2518.08, 0) to the east edge and up to
210 um, holds no cells and no wires below TopMetal2 but the PLL's own. Rows are
removed from it and a placement blockage covers it. Routing blockages cover the
PLL and its ring on Metal1 to Metal5 and TopMetal1, except on Metal2 and Metal3
between the ring's west edge and the PLL's pins, over the pins' span and 4 um
beyond it (62.75 to 147.25 um). The core grid keeps off the PLL and its ring on
every layer. ``VDDA`` and ``VSSA`` run straight up on TopMetal2, 10 um wide, from
their pins on the south edge to the PLL's supply pins, and never touch the core
grid. The PLL supply and keep-out check passes on the routed top of run
top-route-2, with 20 PLL nets inside the ring, all within the pin access, and a drop
of 0.351 mV (0.029%) on each of ``VDDA`` and ``VSSA`` at 8 mA.

Pins
~~~~

``flow/ickworth_mc/pins.tcl`` gives each group a stretch of its edge, and the pin
placer chooses the places within it. Stretches run from the west end of the
north and south edges and from the south end of the west edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Stretch (um)
     - Placed (um)
   * - ``axr_*``, ``axw_*``, ``ring_*``, ``core_rst_n``, ``clk_out``
     - west
     - Metal3, Metal5
     - the south strip, 0 to 272.16
     - 2.10 to 271.74
   * - ``syn_*``
     - north
     - Metal2, Metal4
     - 40 um east of the row store (824.48) to 1741.28
     - 1705.44 to 1740.96
   * - ``res_*``
     - north
     - Metal2, Metal4
     - 1741.28 to 100 um from the east edge (2658.08)
     - 1971.36 to 2070.24
   * - ``test_mode``, ``scan_*``
     - south
     - Metal2, Metal4
     - 5 to 110, west of the write-combining buffers
     - 80.16 to 108.96
   * - ``ref_clk``
     - south
     - Metal2
     - the 30 um that end 30 um west of the keep-out, 2458.08 to 2488.08
     - 2458.08
   * - ``VDDA``, ``VSSA``
     - south
     - TopMetal2
     - under the PLL's supply pins
     - 10 x 10 um pins centred at 2613.08 and 2663.08

The syntax and residual pins gather over a small part of their stretches, near
the middle of the north edge, where the registers of ``syn_in`` and
``res_route`` stand.

Power
~~~~~

Metal1 rails run along the strips' and channels' rows under TopMetal1 straps
4 um wide at a 50 um pitch. TopMetal2 straps 6 um wide at a 60 um pitch run
across the whole die and are the top's supply pins. Over the lanes the top adds
only vias from TopMetal2 to the lanes' TopMetal1 strap pins. The row store and
the write-combining buffers get Metal5 straps 2 um wide like the caches, but at
a 33.6 um pitch, three times the lane's, so that the top's signals can pass
over the SRAMs on Metal5. While the grid is built a TopMetal2 blockage keeps it
off the keep-out, and ``flow/ickworth_mc/analog_supply.tcl`` then removes that
blockage and draws the analog pair.

Clock tree
~~~~~~~~~~

The core clock leaves the test clock multiplexer of ``clk_rst``, which is placed
beside the keep-out level with the PLL's ``CLKOUT`` pin, so that the PLL drives
a short wire within its limit of 0.1 pF. ``flow/top_clock_tree.tcl`` builds the
upper part of the tree by hand, after the reset and scan enable trees are
rebuilt by location:

- A root buffer beside the multiplexer drives a trunk of ``sg13g2_buf_16``, at
  most 600 um apart, that runs 20 um below the lanes' south edge to the centre
  of the four lane clock pins and splits there to the middle of each pair of
  lanes.
- Each lane's ``clk`` pin has a tap of its own, an ``sg13g2_buf_8``, the driver
  that the lane's timing views assume. The four pins are equally far from the
  centre along the trunk.
- A riser leaves the centre as one wire up the channel between lanes 1 and 2,
  since the channel holds no cells, to a buffer 20 um above the lanes that feeds
  a west and an east branch in the north strip.
- The top's registers are grouped by lane column and strip, with one register
  tap (``sg13g2_buf_16``) for each group, and the tree builder builds only below
  these taps and on the ring clock, with clusters of 8 and buffers 100 um apart.

In the routed top of run top-route-2 the multiplexer stands at (2508.00,
139.86) um, the trunk at y = 253.26 um, and the riser's buffer and the north
branches at y = 1648 to 1656 um. There are seven register taps, one in each
lane column of the south strip and three in the north strip. The tree builder
added 556 cells to the core and ring trees.

``flow/top_post_cts.tcl`` balances the taps on estimated wires, and
``flow/top_eco.tcl`` does it again on extracted wires before it mends timing:

- A lane's registers see the arrival at its pin plus the lane's mean clock
  latency, which ``flow/lane_latency.tcl`` measures on the routed lane at the
  0.06 ns clock slew that a tap gives the pin. It is 1.686 ns at the slow corner
  (1.454 to 1.854 ns), with the late derate of the lane's constraints. Every tap
  that comes early gets ``sg13g2_buf_4`` in front of it until it is within half
  a buffer of the latest.
- The ring tree's root gets buffers until, in shift, where both trees run on
  ``ref_clk``, the ring registers see the clock with the core's.
- Each SRAM clock pin joins the net of the register tree, behind an even number
  of inverters, that arrives nearest 0.3 ns before the registers' mean. The
  SRAMs' read data take 5.6 ns at the slow corner while their address and write
  data have time to spare. The lead counts into the 0.7 ns of skew.
- The port buffer of ``clk_out`` joins the upright net from which ``clk_out``
  arrives nearest the registers' mean, since the port budgets outside count
  from there.

The layout of run top-route-2 has 60 buffers in front of the register taps,
none in front of the lane taps and 17 at the ring tree's root. Arrivals from
``u_pll/CLKOUT`` in the flow's final report of that run, with the lanes'
registers taken as their pin plus the measured latency:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
   * - top registers
     - 2.957 to 3.189, mean 3.065
     - 1.185 to 1.262, mean 1.225
   * - lane clock pins
     - 1.360 to 1.410
     - 0.550 to 0.575
   * - lane registers (pin plus latency)
     - 2.81 to 3.26
     -
   * - SRAM clock pins
     - 2.738 to 2.922
     - 1.070 to 1.160
   * - ``clk_out``
     - 3.097
     - 1.225

On sign-off's parasitics the flat clock check across both levels (record
Clean sign-off) gives an insertion of 3.244 ns against 5.1 ns, a skew of
0.488 ns at the slow corner and 0.250 ns at the fast one against 0.7 ns, and
``clk_out`` within 0.012 ns of the 750 port registers' mean. At the slow corner
the top's sinks lie at 2.601 to 3.030 ns, the row store's clock first, and the
lanes' registers at 2.663 to 3.090 ns. The first routed top (run top-signoff-2), balanced on the
lane's view (1.48 ns, midway between its extremes) with a lead of 0.4 ns, missed
its skew at 0.820 ns.

Utilization
~~~~~~~~~~~

The strips are set by their macros, the PLL keep-out and the routing bands,
not by the top's cells, and the width of four lanes sets their length.
Synthesis of the top gives 15,527 cells and 265,921 um2 of standard cells, which
would need 492,446 um2 of free rows at 54%. The strips offer 893,476 um2, since
the channels' rows are closed, so the top stands at 29.8%. By strip, counting
each synthesized cell at the place of its namesake, the floorplan check reads
on run top-route-2:

.. list-table::
   :header-rows: 1

   * - Strip
     - Height
     - Free rows
     - Synthesized cells, placed
     - Synthesized cells, routed
   * - north
     - 207.90 um
     - 437,630 um2
     - 93,251 um2 (21.3%)
     - 89,972 um2 (20.6%)
   * - south
     - 272.16 um
     - 455,846 um2
     - 170,396 um2 (37.4%)
     - 167,658 um2 (36.8%)

The routed figures for synthesized cells are lower because the repair steps
renamed or removed some of them (919 cells, 8,399 um2, have no namesake in the
routed DEF). Both strips miss the 54% target. The north units need only about
173,000 um2 of rows at 54%, a band of some 63 um across the die, less than the
row store alone is high. The south strip holds every south unit, since the
channels are closed, and still misses because the keep-out, the write-combining
buffers and the bands over them set its height. We do not pad the strips with
logic, and the misses stand in the pending list with this cause. Sign-off's own
utilization figure counts the lanes and SRAMs as cells and says nothing about the
strips.

PLL views
---------

``views/mc_pll.lef`` is a 180 x 150 um block. Its twenty signal pins lie on
its west edge, 4 um apart, each on Metal2 and Metal3, with ``REF`` southmost
and ``CLKOUT`` northmost. ``VDDA`` and ``VSSA`` are 10 x 20 um pins on
TopMetal2 at its south edge. Its obstructions cover Metal1 to TopMetal1, except
a 1.5 um strip along the west edge on Metal2 and Metal3 over the pins' span and
4 um beyond it.

The Liberty views (slow, typical, fast) give ``EN`` and the dividers setup and
hold checks against the rising edge of ``REF``, and ``LOCK`` an output arc from
it. The checks make the PLL's control pins timing endpoints, so the PLL-control
exception and the crossing bounds have real paths to cover, and a wire to them
that nothing bounds shows as a fault rather than passing untimed. ``CLKOUT``
has no arc from ``REF``: the core clock is defined on it, and a path through
the PLL would tie the core clock to the reference. All input pins carry a
capacitance (``REF`` 4 fF, the others 3 fF). The figures are our own bounds
until the PLL's owners give theirs.

Scan chains in the layout
-------------------------

Every flop is swapped for its scan twin after the floorplan, before the power
grid, with ``scan_en`` on its scan enable. The chains are stitched again after
the first global placement, by location: the flops are split into as many
vertical stripes as chains, and each chain climbs the west half of its stripe
and comes down the east half, so that it starts and ends near the south edge.
At the top they are stitched once more after global placement, once the strip
regions have placed every cell in its strip.

At the top, chain ``k`` runs from ``scan_in[k]`` through the top's segment to
``scan_in[k mod 4]`` of lane ``k div 4``. The ring-domain flops head the top's
segments, followed by a lockup latch (``sg13g2_dllrq_1``) that opens while the
ring clock is low, because in shift the ring and core clocks reach their flops
through different trees.
