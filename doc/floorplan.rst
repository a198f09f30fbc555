Ickworth-MC floorplan
=====================

The subsystem is laid out at two levels. Each lane is hardened once and placed
four times in R0, in a row across the die, between a north strip and a south
strip that hold the top's own logic and SRAMs. Both levels are sized so that
the standard cells of the first synthesis fill 54% of the free row area, which
is the core's rows less the macros and the 10 um by which rows stop short of
each macro.

``flow/floorplan_size.py`` does the arithmetic from the synthesis cell reports.
The flow's hooks find every macro, pin group and the PLL by query, so a change
of size moves them with the outline.

Lane
----

Outline
~~~~~~~

The die is 3:2, and four lanes with three channels of 40 um span its width, so
the lane's width fixes its height::

   die width  = 4 W + 3 x 40
   die height = die width / 1.5
   H          = die height - south strip - north strip

The lane's width is then the smallest for which the free rows hold the
synthesized cells at 54%, rounded up to the 0.48 um site, and its height is
rounded up to the 3.78 um row. Synthesis of the lane gives these figures at
each filter width:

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

The lane is laid out at the package's width of 4, in an outline of 680.64 x
1417.5 um sized from the first synthesis (27,313 cells). Its 831,471 um2 of
free rows hold the present 444,515 um2 of synthesized cells at 53.5%, within
3 points of the target. Flops are more than half of that area. The swap to
scan flops adds about 70,000 um2 and placement adds buffers, and the placer
reports 68% of the core in use, the caches included.

Caches
~~~~~~

Both caches (416.64 x 118.78 um) are centred across the lane in its lower
half. The reference cache sits 60 um above the south edge in MX, with its pins
on its top edge, and the background cache sits 80 um higher in R0, with its
pins on its bottom edge. The 80 um band between the two pin edges holds the
tag store and the lockstep read pipe, so that the address, write data and read
data of both caches stay short and alike. The 60 um band below holds the fill
buffers and the output registers along the south pins. Columns of 131 um on
either side of the caches join the south band to the datapath above.

Pins
~~~~

``blk_*`` and ``rsd_*`` are on the north edge. Every other pin, the clock and
reset included, is on the south edge, so that data flow north to south. Pins
are on Metal2 and Metal4, and each data bus keeps its bits in order.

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

The top's side needs about 2.4 ns and the lane's about 0.7 ns, so the top gets
the larger share. Every budget counts from the lane's mean register clock.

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
   * - ``scan_en``
     - 0.0, 3.0 ns
     -
     - 4.26 ns for the lane's enable tree

``rst_n`` comes from the top's core reset synchronizer and ``scan_en`` from the
top's port through the top's buffer tree. Both fan out to every flop of the lane,
so the lane keeps most of the cycle for its own tree. The top's ``scan_en`` port
has 1.0 ns, which leaves the top's tree 2.0 ns to the four lanes. A minimum of
0.0 ns on both sides means that no data may change before the mean clock edge,
which is what each level's hold repair holds.

Inputs are driven by ``sg13g2_buf_2`` and the clock by ``sg13g2_buf_8``, a
leaf buffer of the top's tree. Outputs see 15 fF, a repeater at the pin. The
lane's timing views are written without the drivers, because the timing model
would count a driving cell into every arc.

Top
---

Outline and strips
~~~~~~~~~~~~~~~~~~

The south strip is 66 rows (249.48 um). It is set by the PLL, 30 um from the
south edge with its 30 um keep-out ring, which reaches 210 um, and leaves 39 um
above the ring for the fill bus to pass to lane 3. The north strip takes the
rest of the 3:2 outline, 230.58 um: the row store's 118.78 um and a band of
about 112 um in front of its pins for its own wires and the lanes' north pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place (lower left)
   * - ``u_lane0`` to ``u_lane3``
     - R0
     - x = k (W + 40), y = 249.48 um
   * - ``u_mv_pred/u_row_store/u_macro``
     - R0
     - centred, against the north edge
   * - ``u_wcb_dec/u_ram/u_macro``
     - MX
     - x = 120 um, against the south edge
   * - ``u_wcb_bg/u_ram/u_macro``
     - MX
     - 30 um east of ``u_wcb_dec``, against the south edge
   * - ``u_pll``
     - R0
     - 30 um from the south and east edges

Every SRAM faces its pins to the strip's logic. The write-combining buffers
start 120 um from the west edge, so that the AXI masters sit between them and
the west pins.

PLL keep-out
~~~~~~~~~~~~

The ring 30 um around the PLL holds no cells and no wires below TopMetal2 but
the PLL's own. Rows are removed from it and a placement blockage covers it.
Routing blockages cover the PLL and its ring on Metal1 to Metal5 and TopMetal1,
except on Metal2 and Metal3 between the ring's west edge and the PLL's pins,
over the pins' span and 4 um beyond it. The core grid keeps off the PLL and
its ring on every layer. ``VDDA`` and ``VSSA`` run straight up on TopMetal2,
10 um wide, from their pins on the south edge to the PLL's supply pins, and
never touch the core grid.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Span
   * - ``axr_*``, ``axw_*``, ``ring_*``, ``core_rst_n``, ``clk_out``
     - west
     - Metal3, Metal5
     - the south strip, 0 to 249.48 um
   * - ``syn_*``
     - north
     - Metal2, Metal4
     - 100 um to 40 um short of the row store
   * - ``res_*``
     - north
     - Metal2, Metal4
     - 40 um past the row store to 100 um from the east edge
   * - ``test_mode``, ``scan_*``
     - south
     - Metal2, Metal4
     - 5 to 110 um, west of the write-combining buffers
   * - ``ref_clk``
     - south
     - Metal2, Metal4
     - 30 um west of the PLL keep-out
   * - ``VDDA``, ``VSSA``
     - south
     - TopMetal2
     - under the PLL's supply pins

Power
~~~~~

Metal1 rails run along the strips' and channels' rows under TopMetal1 straps
4 um wide at a 50 um pitch. TopMetal2 straps 6 um wide at a 60 um pitch cross
the whole die and are the top's supply pins. Over the lanes the top adds only
vias from TopMetal2 to the lanes' TopMetal1 strap pins. The row store and the
write-combining buffers get Metal5 straps like the caches.

Utilization
~~~~~~~~~~~

The strips are set by their macros, the PLL keep-out and the routing bands,
not by the top's cells, and the width of four lanes sets their length. The die
is 2842.56 x 1897.56 um. Synthesis of the top gives 15,531 cells, and its
placement puts 94,436 um2 of them in the north strip's 517,371 um2 of free
rows (18.3%), 132,642 um2 in the south strip's 412,168 um2 (32.2%) and
30,636 um2 in the channels. Both strips miss the 54% target. We do not pad them
with logic, and the miss stands with this cause.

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

At the top, chain ``k`` runs from ``scan_in[k]`` through the top's segment to
``scan_in[k mod 4]`` of lane ``k div 4``. The ring-domain flops head the top's
segments, followed by a lockup latch (``sg13g2_dllrq_1``) that opens while the
ring clock is low, because in shift the ring and core clocks reach their flops
through different trees.
