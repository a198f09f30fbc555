Ickworth-MC floorplan
=====================

The four lanes are copies of one hardened partition, ``mc_lane``, placed in R0 in a
row against the north edge of the die. Below them a single strip along the south
edge holds the whole top. The row store and both write-combining buffers stand on the
south edge, the PLL in the south-east corner, and every unit of the top above these
macros. Every lane pin faces the strip on the lane's south edge. The channels between
the lanes hold no cells, and the syntax and residual wires run down them from the
north edge to the strip.

The flow's hooks find every lane, macro and the PLL by query, so a change of size
moves them with the outline. The pins are the exception: they stand where a table of
release 1.3's placement puts them (see the two Pins sections), so a new outline needs
a new table. The outline, the pin places, the lane's caches, its power grid, the
utilization and the clock figures describe release 1.3 (runs lane-outline-1 and
top-outline-1, record Outline for the side-cache lane), and the lane port budgets and
the top's power grid release 1.1 (record Release 1.1). The other figures below are those of release 1.0, the routed lane of run
lane-route-3 and the routed top of run top-route-3; the top's floorplan and the lane's
pins did not change between them.

Outline
-------

The outline is derived in the specification (Ickworth-MC specification, Sizes) from
the synthesized netlists. The lane and the strip are sized so that each holds its
synthesized cells near the middle of the band of 54.0% to 55.0%, and four lanes with
three channels on top of the strip make the 3:2 die.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Grid
     - Area (um2)
     - Set in
   * - Die
     - 2642.40 x 1746.36 (aspect 1.513), core on the die edge
     - 5,505 sites, 462 rows
     - 4,614,582
     - ``flow/ickworth_mc/config.mk``
   * - Lane
     - 630.72 x 1409.94, core (0.96, 3.78) to (629.76, 1406.16)
     - 1,314 sites, 373 rows
     - 889,277
     - ``flow/mc_lane/config.mk``
   * - South strip
     - the die width x 336.42
     - 89 rows
     -
     - ``flow/ickworth_mc/macros.tcl``
   * - Channels
     - 39.84 wide
     - 83 sites
     -
     - ``flow/ickworth_mc/macros.tcl``

The first floorplan had a north and a south strip, each running the width of the die
at the height of its tallest object, and the placed top of run top-route-2 filled only
21.3% and 37.4% of their rows. With the row store on the south edge no part of the top
needs a strip in the north, and one strip pools the horizontal tracks of every bus of
the top (record Floorplan at 54%).

Lane
----

Rows
~~~~

The lane's core is its outline less two sites at each side and one row at the bottom
and top. Rows stop 10 um short of each cache. The placed lane has 770,536 um2 of free
rows by the floorplan check's count.

Caches
~~~~~~

Data enter the lane at its south edge and leave it there, and the caches sit at the far
end of that path: blocks and fills come in, the tag store and the read walk address the
caches, and the filter, reconstruction and pixel output carry the samples back to the
pins. Nothing needs to stand beyond the caches, so both stand at the north end of the
lane. They are turned, one against each side edge, with their pin edges facing each
other across the lane (``flow/mc_lane/macros.tcl``):

.. list-table:: Caches in lane-outline-1 (lower left corners, um)
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
     - Pins face
   * - ``u_cache_ref/u_ram/u_macro``
     - R90
     - 0.96, 986.58
     - east
   * - ``u_cache_bg/u_ram/u_macro``
     - MXR90
     - 510.72, 986.58
     - west

- A turned cache is 118.78 um wide and 416.64 um tall. Both tops are 2.94 um under the
  core's top, and the pin edges stand 195.62 and 195.36 um from the lane's centre line,
  and the rows between them, which stop 10 um short of each cache, run 370.56 um from
  x = 130.08 to 500.64 um.
- The east cache is the west one mirrored, so each pin stands at the same height on both.
  The lockstep reads of the two caches therefore reach the subtractor from equal
  distances, and the address and control nets reach both from the middle.
- No net of one cache passes the other, and no other net has to pass a cache: the nets
  whose pins lie on both sides of a cache fall from 109 in release 1.1 to 0
  (``flow/cache_crossings.py``). The corridors, the fenced tie channel and the
  unbuffered 300 um of the far cache's nets of release 1.1 are gone.
- The halos stay at the 10 um that the rows stop short. The congestion map of the global
  route shows the gcells in front of each pin edge less loaded than the band between the
  caches (Metal3 demand 3.2 to 3.8 against 5.9 on average), so the pin edges need no
  wider halo (record Lane caches at the side edges).

Every unit then lies below or between the caches, and the placer orders them by the data
flow:

.. list-table:: Registers of each unit in lane-outline-1 (10th to 90th percentile of their places)
   :header-rows: 1

   * - Unit
     - Registers
     - x (um)
     - y (um)
   * - ``blk_queue``
     - 331
     - 21 to 239
     - 26 to 163
   * - ``fill_write``
     - 535
     - 292 to 423
     - 49 to 344
   * - ``rsd_fifo``
     - 581
     - 431 to 604
     - 189 to 446
   * - ``pix_out``
     - 161
     - 482 to 611
     - 23 to 151
   * - ``recon``
     - 43
     - 458 to 546
     - 106 to 495
   * - ``tag_store``
     - 736
     - 22 to 377
     - 658 to 907
   * - ``win_walk``
     - 1,688
     - 48 to 475
     - 257 to 1297
   * - ``diff_filter``
     - 1,023
     - 202 to 585
     - 722 to 1315

The block, fill and pixel port registers stand at the pins, the residual queue and the
reconstruction above them on the east side, the tag store just below the caches, and the
read walk and the filter up between the two pin edges. In lane-side-1 the pixel output
had stood above the residual queue, 430 um from its pins, and it moved to them with the
pixel pins in lane-outline-1.

The outline was derived again for the side plan in release 1.3. On release 1.0's
outline, derived for stacked caches, the cells stood at 53.8%, 0.2 points under the
band. The lane is now 1.92 um wider and 15.12 um (four rows) lower, and the cells fill
54.2% of its rows (see Utilization).

Pins
~~~~

Every lane pin is on the south edge, facing the strip. The block, fill and miss pins
take the west 380 um of the edge, and the clock, reset, residual, pixel and scan pins
the part from 385 um to the east end. In lane 3 the east part of the edge stands over
the PLL keep-out, where the band between the keep-out and the lane is the narrowest of
the top, and these three buses are the widest. Each data bus is in bit order.

The pins are fixed. Up to release 1.3 the pin placer chose their places on Metal2 and
Metal4 within these two parts, in every build, and the pixel, residual and miss buses
moved by up to 50 um when the outline changed. For an ECO on metal only the pins must
stay where they are, so ``scripts/pin_freeze.py`` took every pin of release 1.3's placed
lane once into ``flow/mc_lane/pins.csv``, one row for each shape with its layer, its
rectangle about the pin's place, the place and the orientation. The flow places each
signal pin from that table in the floorplan (``flow/fixed_pins.tcl``), and stops with a
line for each port that the table lacks and each row that names no port. The power grid
draws the supply pins, and the table holds them too, so that the pin check covers the
lane's whole pin set (Project checks, Pin tables).

.. list-table:: Lane pins in the table (x of the pin centres from the west edge of the lane)
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Span (um)
   * - ``miss_*``
     - 26
     - south
     - Metal2, Metal4
     - 10.08 to 47.52
   * - ``blk_*``
     - 166
     - south
     - Metal2, Metal4
     - 45.60 to 261.60
   * - ``fill_*``
     - 138
     - south
     - Metal2, Metal4
     - 257.76 to 379.68
   * - ``scan_in``, ``scan_out``
     - 8
     - south
     - Metal2, Metal4
     - 385.44 to 598.56
   * - ``scan_en``, ``rst_n``, ``clk``
     - 3
     - south
     - Metal2, Metal2, Metal4
     - 387.36, 392.16, 392.16
   * - ``rsd_*``
     - 74
     - south
     - Metal2
     - 428.64 to 564.96
   * - ``pix_*``
     - 56
     - south
     - Metal2, Metal4
     - 459.36 to 559.20

Power
~~~~~

Metal1 rails run along the rows. TopMetal1 straps 4 um wide cross them in VSS and VDD
pairs, VSS from x = 12.96 um and VDD from 62.96 um, each every 100 um, and they are the
lane supply pins. Each strap drops a via stack to every rail, and each via of a stack has
two columns of cuts. Stacks as wide as the strap took every vertical track under it on
Metal2 to Metal5; with the pairs every 50 um that was a fifth of the vertical tracks
beside the caches. The turned caches' supply pins run across the lane on Metal4, every
11.24 um, so the TopMetal1 straps cross them and join them by via stacks. Each cache has
a VSS strap near each end and a VDD strap over its array supply (``VDDARRAY!``). Its
periphery supply (``VDD!``) is joined through the four ``VDD!`` pins that run the cache's
whole width; the short ``VDD!`` pins beside the pin edge, ports of the same pin, have no
strap of their own. Straps with VDD first would put one over them, but that grid took
the top's global route from 136 to 333 tracks over (record Lane caches at the side
edges). The top reaches the lane only through vias from its TopMetal2 straps onto these
pins. Sign-off reads a static drop of 0.198% on ``VDD`` and 0.168% on ``VSS`` in the
lane (run lane-outline-1), and the lane's share is 1%. The worst ``VDD`` node is at the
east edge, 66.8 um from the last ``VDD`` strap, and the worst ``VSS`` node beside the
east cache's lower west corner.

Clock gates
~~~~~~~~~~~

From release 1.5 the lane's clock passes two levels of gates (Ickworth-MC
specification, Power):

- The ``clk`` pin drives two cells only, placed at the pin: the idle gate
  ``u_idle_gate.u_gate.u_cell``, whose output ``lane_clk`` clocks every register and
  both caches, and the slot gate ``u_slot_gate.u_cell``, whose enable is tied high and
  whose output clocks ``u_fill_write.write_slot`` alone. The tree builder builds the
  lane's tree below the idle gate, with seven sinks a leaf as before.
- Synthesis gives each group of registers that share an enable its own gates of at
  most 16 registers (about 370 gates for 2,550 register bits). Their test enable is
  joined to ``scan_en`` with the scan flops. The gate-copy step before the tree
  (``flow/clock_gate_copies.tcl``) splits every gate but the idle gate into copies of
  at most 16 registers each, placed at their registers' centre, and the tree builder
  treats each gate or copy as a sink with a tree of its own below it.
- A register behind an inferred gate sees the clock later than a register with none,
  by the gate and its own small tree, about 0.3 to 0.4 ns. The tree builder's skew
  bound of 0.3 ns holds at the leaves, not across the gates.
- In a trial without the idle gate (synthesis gating only) the lane's mean latency on
  the routed lane was 1.781 ns at the slow corner (1.739 to 1.833 ns). With both gates
  and the repair margins of release 1.5 it is 1.656 ns (1.610 to 1.798 ns), against
  1.463 ns in release 1.4: the tree starts at the idle gate beside the pin and the tree
  builder balances the branches behind every gate, the slot gate's included
  (``write_slot`` at 1.773 ns). The lane's views, its latency file, the top's lane taps,
  the ``clk_out`` balance and the lane budget views are all derived again from the
  routed lane, as each release does.
- The idle gate's enable comes from the three valid pins, ``rst_n`` and ``busy``. Its
  clock arrives at the pin's time, about 2 ns ahead of the registers, so the input
  budgets of ``blk_valid``, ``rsd_valid`` and ``fill_valid`` (counted from the
  registers' mean) leave less room at the gate than at a register. Sign-off times the
  gate's enable as a clock-gating check at both corners. On the routed lane the check
  from ``fill_valid``, the tightest, holds +0.292 ns at the slow corner.

Lane port budgets
-----------------

The budgets are derived in the specification (Lane budgets) and stand in
``constraints/mc_lane_budgets.tcl``, which the lane's constraints source. Inputs are
driven by ``sg13g2_buf_2`` and the clock by ``sg13g2_buf_8``, the lane tap of the top
tree. Outputs see 15 fF, a repeater at the pin. The lane's timing views are written
without the drivers, because the timing model would count a driving cell into every arc.

The top's flow reads the lane's budget views (``flow/lane_budget_views.py``): the lane's
own views with every port arc replaced by its budget, counted from the lane's mean clock
latency at that corner. Until then the top timed each lane path through the lane's view
to the lane's register, so nothing held it to its share, and 83 inputs and 7 outputs
were over the 4.5 ns that every port group then had. The top's final timing and sign-off
read the lane's own views, and the budget check holds the routed top to the budgets.

Top
---

Strip and macros
~~~~~~~~~~~~~~~~

The lanes stand on the 89 strip rows at y = 336.42 um and reach the north edge. The
strip holds every unit of the top. Its macros stand against the south edge in MX, pins
facing up into the strip, and the PLL in the south-east corner
(``flow/ickworth_mc/macros.tcl``):

- The decoded picture's write buffer starts 100 um from the west edge, so that the AXI
  masters' port registers stand beside the west pins.
- The background update's buffer follows 60 um to the east. Both buffers spread their
  data pins over their whole width, so the output merge writes them across 1.4 mm, and
  the gap, with rows down to the die edge, gives that junction tracks and cells.
  Placement holds the gap and the 50 um above the buffers to 30% density
  (``flow/ickworth_mc/pre_place.tcl``), because cells packed there left the gap's own
  wires too few vertical tracks to leave it.
- The row store follows 30 um further east, with the motion-vector predictor above it.
- The PLL stands 30 um from the south and east edges, and its keep-out takes the strip's
  east end from x = 2402.40 um up to 210 um.

.. list-table:: Places in top-route-3
   :header-rows: 1

   * - Instance
     - Orientation
     - Place (lower left, um)
   * - ``u_lane0`` to ``u_lane3``
     - R0
     - x = 0, 670.56, 1341.12, 2011.68, y = 336.42
   * - ``u_wcb_dec/u_ram/u_macro``
     - MX
     - 100.00, 0
   * - ``u_wcb_bg/u_ram/u_macro``
     - MX
     - 863.04, 0
   * - ``u_mv_pred/u_row_store/u_macro``
     - MX
     - 1596.00, 0
   * - ``u_pll``
     - R0
     - 2432.40, 30.00

The row store ends at 2380.48 um, 14.24 um short of the keep-out. Above the macros'
halos the strip keeps 47 rows (178 um) over the write buffers, 51 rows (193 um) over
the row store and 30 rows (113 um) over the PLL region.

Global placement is timing-driven, at a density of 0.60. The units land where their
pins and macros draw them:

.. list-table:: Registers of each unit in top-route-3 (x from the west edge, 10th to 90th percentile)
   :header-rows: 1

   * - Unit
     - Registers
     - x (um)
   * - ``axi_wr``
     - 635
     - 30 to 1233
   * - ``ring_node``, ``clk_rst``
     - 43
     - 223 to 312
   * - ``cfg_regs``
     - 209
     - 328 to 635
   * - ``axi_rd``
     - 587
     - 56 to 990
   * - ``pic_ctrl``
     - 87
     - 499 to 1096
   * - ``miss_arb``
     - 53
     - 896 to 1110
   * - ``res_route``
     - 179
     - 1210 to 1846
   * - ``pix_merge``
     - 460
     - 1483 to 1822
   * - ``syn_in``
     - 174
     - 1295 to 2028
   * - ``blk_dispatch``
     - 181
     - 1843 to 2211
   * - ``mv_pred``
     - 537
     - 2095 to 2567

The junction of the two write buffers is the most crowded part of the die. The global
route of the placed top leaves 157 tracks over capacity on 127 gcell edges, 140 of them
between x = 800 and 1200 um, and none within 400 um of the west edge. After the clock
tree it leaves 228 tracks on 194 gcell edges, and detailed routing clears them all.

Rows and channels
~~~~~~~~~~~~~~~~~

Rows run across the die and stop 10 um short of every macro and lane
(``flow/ickworth_mc/rows.tcl``). They are removed from the PLL keep-out and one site
beyond it, and from the channels, so that no cell can stand in a channel and the grid
drops no rails or via stacks onto its tracks. The highest rows end at 325.08 um, below
the lanes' halo, and in top-route-3 no instance stands above 326.42 um. The channels
carry only wires, because the lanes' abstract closes every layer from Metal1 to
TopMetal1 over the lanes.

In the 60 um between the write buffers, rows run down to the die edge
(813.12 to 852.96 um). The grid generator removes the row slivers that no strap can
reach, in the 10 um between the halos of the background buffer and the row store and
in the 4 um between the row store's halo and the keep-out, up to the top of the row
store's halo. The top therefore has 484,104 um2 of free rows, where the sizing model of
``flow/floorplan_size.py`` counts 486,488 um2, since the model keeps those slivers and
the channel pieces of the three rows under the lanes' halo.

The macro placer leaves soft blockages over the halos and between a halo and the die's
edge, and ``flow/ickworth_mc/pre_place.tcl`` removes them, because the rows are cut
already and the blockages took rows of the strip beside the PLL region. Global
placement leaves port buffers over the lanes, so ``flow/ickworth_mc/post_place.tcl``
moves each port's buffer to its port before legalizing.

PLL keep-out
~~~~~~~~~~~~

The ring 30 um around the PLL, from x = 2402.40 um to the east edge and from the south
edge up to 210 um, holds no cells and no wires below TopMetal2 but the PLL's own. Rows
are removed from it and a placement blockage covers it. Routing blockages cover the
ring on Metal1, Metal4, Metal5 and TopMetal1, and on Metal2 and Metal3 around the PLL's
body, whose own obstructions cover the rest. Between the ring's west edge and the
PLL's pins Metal2 is closed, and Metal3 keeps one slot in front of each of the twenty
signal pins, the pin's 0.5 um height and 0.5 um either side, so that only the pin's
own wire can enter the ring. The core grid keeps off the PLL and its ring on every
layer.

``VDDA`` and ``VSSA`` run straight up on TopMetal2, 10 um wide, from their pins on the
south edge to the PLL supply pins, and never touch the core grid. The ``ref_clk``
port drives the PLL input ``REF`` through a strong buffer (``sg13g2_buf_8``), because
``REF`` allows 0.5 ns of slew and the same net feeds both test clock multiplexers. The
buffer is placed at the port, but no rows are left there, so in top-route-3 it stands
above the row store at (2356.80, 132.30) um.

In top-route-3 the floorplan check finds the keep-out empty and every layer covered,
and the PLL supply and keep-out check (``scripts/vdda_ir.py``) finds inside the ring
only the 20 PLL nets, on Metal3 within the pin access, and only ``VDDA`` and ``VSSA``
among the supply wires. It computes a drop of 0.351 mV (0.029%) on each of ``VDDA`` and
``VSSA`` at 8 mA.

Pins
~~~~

Each group has a stretch of its edge. The lanes reach the north edge, so the syntax
and residual pins stand over the channels, whose wires run straight down to ``syn_in``
and ``res_route``. The syntax pins take the channel between lanes 2 and 3, beside the
motion-vector predictor, and the residual pins the one between lanes 1 and 2. Up to
release 1.3 the pin placer chose the places within each stretch, with pins allowed on
every track. Since then they are fixed as in the lane: ``flow/ickworth_mc/pins.csv``
holds every pin of release 1.3's placed top, and the flow places the signal pins from
it in the floorplan. Stretches along the north and south edges are measured from the
west end, and along the west edge from the south end.

.. list-table:: Top pins in the table
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Stretch (um)
     - Placed (um)
   * - ``axr_*``, ``axw_*``, ``ring_*``, ``core_rst_n``, ``clk_out``
     - 416
     - west
     - Metal3, Metal5
     - the strip, 0 to 336.42
     - 1.68 to 324.24
   * - ``syn_*``
     - 66
     - north
     - Metal2, Metal4
     - the channel between lanes 2 and 3, 1971.84 to 2011.68
     - 1972.32 to 1987.68
   * - ``res_*``
     - 74
     - north
     - Metal2, Metal4
     - the channel between lanes 1 and 2, 1301.28 to 1341.12
     - 1301.76 to 1340.64
   * - ``test_mode``, ``scan_*``
     - 34
     - south
     - Metal2, Metal4
     - 5 to 110
     - 52.80 to 99.36
   * - ``ref_clk``
     - 1
     - south
     - Metal2
     - 2369.72 to 2389.72, ending 5 um west of the keep-out
     - 2380.80
   * - ``VDDA``, ``VSSA``
     - 2
     - south
     - TopMetal2
     - under the PLL supply pins
     - 10 x 10 um pins centred at 2497.40 and 2547.40

The west edge holds 416 pins, the north edge 140 and the south edge 37.

Power
~~~~~

Metal1 rails run along the strip rows. TopMetal1 straps 4 um wide stand in VSS and
VDD pairs, 2 um apart, every 167.64 um, a quarter of the lane pitch of 670.56 um. At
this spacing the rails' drop is a small part of the strip's share. The grid generator
drops a via stack from each strap to every rail, each via with two columns of cuts, and
each stack takes a Metal3 and a Metal5 track from the gcell edges under the pair. With
about 800 nets crossing the strip, that made the pair columns the first place where global
routing overflowed (record Rail feeds in the strip).

``flow/ickworth_mc/rail_feeds.tcl`` therefore keeps only some of the stacks:

- Every rail keeps its via to Metal2, and a Metal2 strap 0.7 um wide, as wide as those
  vias, joins them up each strap's column of rows.
- Only the rails within one rail pitch (7.56 um) above each multiple of 60.48 um keep the
  rest of their stacks, one VSS and one VDD rail in every eight pairs. The band is the same
  for both nets, so that their stacks fall in the same gcells.
- A placement blockage under each Metal2 strap keeps cells off it, because a cell there
  would lose its pin access.

Of the 400 stacks of each net, 50 remain. The blockages take 4,075 um2 of rows (two
sites for each strap), so the floorplan check reads the top's utilization at 55.2%
against 54.7% with full stacks, 0.2 points over the band.

The pairs are placed so that one runs up the middle of each channel (x = 650.64, 1321.20 and 1991.76 um), where it has no rails below it
and joins the TopMetal2 straps over the lanes to the strip's grid. In
top-route-3 the strip's pairs run from the south edge to the lanes' halo, the pair
over the PLL region starts above the keep-out, and the channel pairs run up to the
last TopMetal2 strap of their net near the north edge. Rows that no pair of the pitch crosses get a pair of
their own, only as tall as those rows: in top-route-3 the rows west of the decoded
picture's buffer, from the south edge to about 150 um. ``flow/ickworth_mc/pdn.tcl``
finds them by query and draws that pair (record Top grid in the strip).

TopMetal2 straps 6 um wide run east to west across the whole die, each net every 60 um
(29 of each), and are the top's supply pins. Over the lanes the top adds only vias
from them to the lanes' TopMetal1 strap pins. Over the PLL region they stop at
x = 2392.72 um, 2 um short of the keep-out. The row store and the write-combining
buffers get Metal5 straps 2 um wide like the caches, but every 33.6 um for each net,
three times the lane's pitch, so that the top's signals can pass over the SRAMs on
Metal5. While the grid is built a TopMetal2 blockage keeps it off the keep-out, and
``flow/ickworth_mc/analog_supply.tcl`` then removes that blockage and draws the analog
pair. Sign-off read a static drop of 0.546% on ``VDD`` and 0.423% on ``VSS`` at the top
in release 1.4.2, against a share of 2%. The layout tool's own analysis at global route
reads the worst drop of the rail feeds 2.0 to 2.1 times that of full stacks, so we
expect about 1.2% and 0.9%. Sign-off has not yet read this grid.

Clock tree
~~~~~~~~~~

The core clock leaves the test clock multiplexer of ``clk_rst``, which is placed beside
the keep-out near the PLL pin ``CLKOUT``, so that the PLL drives a short wire within
its limit of 0.1 pF. In top-route-3 it stands at (2386.08, 132.30) um, about 40 um west
of the pin. ``flow/top_clock_tree.tcl`` builds the upper part of the tree by hand, after
it has rebuilt the reset and scan enable trees by location:

- A root buffer beside the multiplexer, at (2379.36, 166.32) um, drives a trunk of
  ``sg13g2_buf_16``, at most 600 um apart. The trunk runs 20 um below the lanes' south
  edge (on the row at 317.52 um) to a buffer at the centre of the four lane clock pins
  (x = 1395.36 um), and splits there to the middle of each pair of lanes, with two
  buffers each way.
- Each lane's ``clk`` pin, 392.16 um from the west edge of the lane, has a tap of its own,
  an ``sg13g2_buf_8``, the driver that the lane timing views assume. The two pins of
  a pair are equally far from the end of their branch, so the four taps arrive
  together.
- The top's registers are grouped by lane column, with one tap (``sg13g2_buf_16``) for
  each. Columns 0 and 1 hang on the west branch and columns 2 and 3 on the east. The
  script builds a riser up the channel between lanes 1 and 2 only for registers above
  the lanes, and since the lanes reach the north edge there is none.
- The tree builder works only below these taps and on the ring clock, with clusters of
  8 and buffers 100 um apart.

In top-route-3 the four register taps carry 739, 695, 746 and 723 registers, and the
tree builder added 483 cells below them and 45 on the ring clock's 258 sinks.

``flow/top_post_cts.tcl`` balances the taps on estimated wires, and
``flow/top_eco.tcl`` does it again on extracted wires before it mends timing:

- A lane's registers see the arrival at its pin plus the lane's mean clock latency,
  which ``flow/lane_latency.tcl`` measures on the routed lane at the 0.06 ns clock
  slew that a tap gives the pin. In lane-outline-1 it is 1.463 ns at the slow corner
  (1.429 to 1.509 ns), with the late derate of the lane's constraints, and the top's
  flow reads it from the lane's views (``flow/top_clock_balance.tcl``). Release 1.1's
  lane, with its caches stacked at the centre, had 1.213 ns, and release 1.2's 1.603 ns.
- After the tree builder, every tap that comes early gets ``sg13g2_buf_4`` in front of
  it until it is within half a buffer of the latest. On extracted wires each register
  tap then gains or loses buffers to come within half a buffer of the lanes' mean.
- The ring tree's root gets buffers until, in shift, where both trees run on
  ``ref_clk``, the ring registers see the clock with the core's.
- Each SRAM clock pin joins the net of the register tree, behind an even number of
  inverters, that arrives nearest 0.3 ns before the registers' mean. The SRAMs' read
  data take 5.6 ns at the slow corner while their address and write data have time to
  spare. The lead counts into the 0.7 ns of skew.
- The port buffer of ``clk_out`` joins the upright net from which ``clk_out`` arrives
  nearest the registers' mean, since the port budgets outside count from there.

The arrivals from ``u_pll/CLKOUT`` in the clock check across both levels on the
sign-off outputs of release 1.3 (top-outline-1 and lane-outline-1, late at the slow corner
and early at the fast one):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
   * - top registers and SRAMs (2,908 clock pins)
     - 2.327 to 2.701
     - 1.020 to 1.198
   * - lane clock pins
     - 1.254 to 1.287
     - 0.562 to 0.579
   * - lane registers and caches (20,400 clock pins)
     - 2.608 to 2.717
     - 1.154 to 1.235
   * - ``clk_out``
     - 2.649
     - 1.158

The latest sink sees the clock 2.853 ns after ``CLKOUT`` with the late derate, against
the limit of 5.1 ns, and the skew across both levels is 0.391 ns at the slow corner and
0.214 ns at the fast one (limit 0.7 ns). ``clk_out`` arrives 0.013 ns before the port
registers' mean at the slow corner and 0.010 ns before it at the fast one. Release 1.1
reached 2.617 ns and 0.412 ns with the lane at 1.213 ns, and release 1.2 3.032 ns and
0.363 ns with the lane at 1.603 ns; the lane's tree moves every top tap with it.

Release 1.5 adds the top's own clock gates, which the RTL instances in front of its
large enable groups, since synthesis takes no enable behind the test clock multiplexer.
The gate-copy step splits each into copies of at most 16 registers before the trunk is
built, and each copy joins its column's register tap like a register. The tree builder
then works below every gate as well as below the taps, but it gives each gate's clock
pin the arrival of its tap's registers, so the registers behind a gate came 0.4 ns
after the ungated ones (2.668 to 3.392 ns at the slow corner on the first routed top).
After the tree, ``flow/top_post_cts.tcl`` therefore moves each gate's clock pin to the
upright net of its tap's tree from which its own registers arrive nearest the tap's
ungated registers, and removes tree cells left without a load. The balance step counts
the registers behind a gate into its tap's mean and never joins ``clk_out`` or an SRAM
to a net behind a gate, which stops with its enable.

Utilization
-----------

Both outlines are sized at the specification's starting utilization. The synthesized
standard-cell area must fill 54.0% to 55.0% of the free row area. The lanes reach the
north edge, so the strip holds every free row of the top and the top's figure is the
strip's. The check counts each synthesized cell at its own area, and leaves out rows
under hard placement blockages and in fences (release 1.3):

.. list-table::
   :header-rows: 1

   * - Level
     - Run and DEF
     - Free rows (um2)
     - Synthesized cells (um2)
     - Utilization
   * - ``mc_lane``
     - lane-outline-1, placed
     - 770,536
     - 417,876
     - 54.2%
   * - ``ickworth_mc``
     - top-outline-1, placed
     - 485,584
     - 265,530
     - 54.7%

The turned caches cut fewer rows with their halos than the stacked ones did, and
release 1.2 left the lane at 53.8% on the outline derived for stacked caches. Release
1.3 derives the outline for the side plan (Ickworth-MC specification, Sizes): the lane
is four rows lower and two sites wider, and the die two sites a lane wider, so the lane
comes to 54.2% and the top to 54.7%, each about a quarter of a point from the band's
middle.

Release 1.5's clock gates take the enable multiplexers out of the netlists, and the
lane's synthesized cells fall by 8.5% (417,876 to 382,163 um2) and the top's by 9%
(266,039 to 241,500 um2). The outline cannot shrink with them. The south edge holds the two write
buffers, the row store and the PLL with its keep-out, which fix the die's width at
2,620 um or more, and the 3:2 aspect then fixes its height. With the die so bounded,
the sizing model finds no outline that holds both levels inside the band: a lane of
the same width and fewer rows leaves the strip taller and its cells well under 54%,
and only a narrower row of south-edge macros (less than 100 um west of the decoded
picture's buffer, or gaps under 60 and 30 um between the macros) would free the width.
The junction's gaps carry the top's densest wiring. The west column carries the 416 AXI
and ring pins, from y = 1.7 to 324 um, about 190 of them beside the buffer's 137 um, and a
20 um column with its 10 um halo would leave about 40 vertical tracks a layer for them. Both
outlines therefore stay as release 1.3 derived them, and the levels' utilization falls
below the band. This is listed as pending with its figures.

The top's figure also counts the synthesized cells that the flow renamed or removed.
Its synthesis reads the lane's budget views, so its cells move with the lane's latency:
265,820 um2 on release 1.2's lane and 265,530 um2 on release 1.3's. The specification's
sizing model gives 54.23% for the lane and 54.74% for the top on release 1.2's
netlists, and the floorplan check's own figures when given release 1.3's.

The cells that are placed take more room than the synthesized ones, with the scan
flops, buffers, clock trees, hold buffers and diodes. Run without the netlist, the
same check counts them:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Routed
   * - ``mc_lane`` (lane-outline-1)
     - 519,804 um2, 67.5%
     - 534,894 um2, 69.4%
   * - ``ickworth_mc`` (top-outline-1)
     - 342,689 um2, 70.6%
     - 368,113 um2, 75.8%

The figures come from these commands, and from the same with ``final.def`` for the
routed layouts::

   python3 scripts/check_floorplan.py --level mc_lane --def build/mc_lane/3_place.def \
     --netlist build/mc_lane/synth/synth.v
   python3 scripts/check_floorplan.py --level ickworth_mc --def build/ickworth_mc/3_place.def \
     --netlist build/ickworth_mc/synth/synth.v --lef build/mc_lane/views/mc_lane.lef

Without ``--netlist`` the check reports its utilization item as failed, since these
placed figures lie above its 55% ceiling. We give them only as the density that the
placer and router worked at.

PLL views
---------

``views/mc_pll.lef`` is a 180 x 150 um block. Its twenty signal pins lie on its west
edge, 4 um apart, each on Metal2 and Metal3, with ``REF`` southmost and ``CLKOUT``
northmost. ``VDDA`` and ``VSSA`` are 10 x 20 um pins on TopMetal2 at its south edge.
Its obstructions cover Metal1 to TopMetal1, except a 1.5 um strip along the west edge
on Metal2 and Metal3 over the pins' span and 4 um beyond it.

The Liberty views (slow, typical, fast) give ``EN`` and the dividers setup and hold
checks against the rising edge of ``REF``, and ``LOCK`` an output arc from it. The
checks make the PLL control pins timing endpoints, so the PLL-control exception and
the crossing bounds have real paths to cover, and a wire to them that nothing bounds
shows as a fault rather than passing untimed. ``CLKOUT`` has no arc from ``REF``,
because the core clock is defined on it and a path through the PLL would tie the core
clock to the reference. All input pins carry a capacitance (``REF`` 4 fF, the others
3 fF), and ``REF`` allows 0.5 ns of slew. The figures are our own bounds until the
PLL's owners give theirs.

Scan chains in the layout
-------------------------

Every flop is swapped for its scan twin after the floorplan, before the power grid,
with ``scan_en`` on its scan enable. The chains are stitched by location after the
first global placement, which runs as a hook since every pin is placed from the
floorplan on, and which the fixed pins draw as well (``flow/rough_place.tcl``). The flops are split into as many vertical stripes as chains,
and each chain climbs the west half of its stripe and comes down the east half, so
that it starts and ends near the south edge, where the scan pins and the lanes' pins
are. At the top they are stitched once more after global placement, once each port's
buffer stands at its port.

At the top, chain ``k`` runs from ``scan_in[k]`` through the top's segment to
``scan_in[k mod 4]`` of lane ``k div 4``. The ring-domain flops head the top's
segments, each followed by a lockup latch (``sg13g2_dllrq_1``) that opens while the
ring clock is low, because in shift the ring and core clocks reach their flops through
different trees. The floorplan check finds 16 chains of 175 to 198 top flops (3,145 in
all) in top-route-3, with 16 lockup latches, and 4 chains of 1,273 to 1,275 flops
(5,098 in all) in lane-route-3.
