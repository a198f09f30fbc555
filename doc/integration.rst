Ickworth-MC integration notes
=============================

Ickworth-MC is delivered to the chip as one hard block, ``ickworth_mc``, in IHP SG13G2.
It contains four copies of the hardened lane ``mc_lane``, eleven SRAMs and the decoder's
clock PLL (``u_pll``, a black box whose layout comes from the PLL's owners). The chip
feeds it a 27 MHz reference, a 1.2 V core supply and a separate 1.2 V analog pair for
the PLL. It talks to the entropy decoder (syntax), the inverse transform (residual), the
memory fabric (AXI4 read and write masters) and the register ring. The PLL makes the
133.65 MHz core clock inside the block, and ``clk_out`` forwards it to the blocks that
drive the syntax, residual and AXI ports.

The figures below belong to the routed layouts of release 1.3, runs top-outline-1 (the
top) and lane-outline-1 (the lane), which the release run (record Release 1.3,
``make signoff`` from a clean checkout) rebuilt byte for byte and signed off at both
levels, unless a row names a run of an earlier release (top-route-3 and lane-route-3 of
release 1.0, top-route-4 and lane-route-4 of release 1.1). Release 1.3 changed the
outline of both levels (Outline and pins); the ports did not change.

Outline and pins
----------------

The block is 2,642.40 x 1,746.36 um (4,614,582 um2, aspect 1.513) and is placed in R0,
north up. The four lanes (630.72 x 1,409.94 um each, in R0) stand in a row against the
north edge, with plain channels of 39.84 um between them. All of the top's own logic
and macros stand in one strip of 336.42 um along the south edge, under the lanes, and
between the lanes the top has only the wires in the channels.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Place, lower left (um)
   * - ``u_lane0`` to ``u_lane3``
     - R0
     - x = 0, 670.56, 1,341.12, 2,011.68, y = 336.42
   * - ``u_wcb_dec/u_ram/u_macro`` (decoded picture's write buffer)
     - MX
     - 100.00, 0
   * - ``u_wcb_bg/u_ram/u_macro`` (background update's write buffer)
     - MX
     - 863.04, 0
   * - ``u_mv_pred/u_row_store/u_macro`` (row store)
     - MX
     - 1,596.00, 0
   * - ``u_pll``
     - R0
     - 2,432.40, 30.00

The pin edges follow the partners. AXI4, the ring, the core reset and ``clk_out`` are
on the west edge, within the strip's 336.42 um of it. Syntax and residual are on the
north edge, over the channels, because the lanes take the rest of that edge. The
syntax pins stand over the channel between lanes 2 and 3 (x = 1,971.84 to 2,011.68 um)
and the residual pins over the channel between lanes 1 and 2 (x = 1,301.28 to
1,341.12 um), and their wires run straight down those channels to the strip. The test
pins are at the west end of the south edge, west of the decoded picture's write buffer.
The PLL reference is at its east end, just west of the keep-out, and the analog pair
under the PLL. Another orientation would turn these away from their partners, and the
analog pins have to stay near the chip's analog supply on the south side.

Signal pins are on Metal2 and Metal4 along the north and south edges and on Metal3 and
Metal5 along the west edge. Every pin of the block and of the lane stands at a fixed
place, taken once from release 1.3's placement into a table for each level
(``flow/ickworth_mc/pins.csv``, ``flow/mc_lane/pins.csv``). The flow places the pins
from these tables, and a later layout or an ECO on metal only keeps them, which the pin
check holds each routed DEF to. The summary below is generated from the top's table.

.. include:: integration_pins.rst

Of the 314 input pins that drive a gate, 306 have an antenna diode beside the first
gate behind the pin. The other eight are syntax and residual inputs (``syn_data[6]``,
``syn_data[10]``, ``syn_data[17]``, ``syn_data[24]``, ``syn_data[36]``,
``res_data[10]``, ``res_data[17]``, ``res_data[32]``). Their wires run down the
channels to repair buffers in the strip, and the diodes placed for these pins now stand
behind those buffers. The block passes its own antenna check, but the chip's antenna
check of its wires into these eight pins must count our wire of about 1.45 mm and the
buffer's gate.

The core supply pins include short Metal1 stubs where the strip's rails end at the die
edge. The chip should connect the core supply on the TopMetal2 straps only (see
Supplies).

Reading the merged GDS of this layout with KLayout shows shapes of the edge rows and of
the supply straps reaching beyond the outline. Along the south edge, TopMetal1 of two
``VSS`` straps reaches 0.63 um beyond it, and Metal1 to Metal5, their vias and the
rows' Activ, Cont and pSD reach up to 0.31 um beyond it. Along the west and east edges
NWell reaches 0.24 um and pSD 0.07 um beyond the outline. Nothing reaches beyond the
north edge. The chip must keep its shapes a spacing rule clear of these, and its DRC
must run on the merged layout.

PLL keep-out
~~~~~~~~~~~~

The PLL (180 x 150 um) stands in R0 at (2,432.40, 30.00) um, 30 um from the south and
east edges. Its keep-out ring is 30 um wide and runs from x = 2,402.40 um to the east
edge and from the south edge up to y = 210 um. Inside the PLL and its ring there are no
cells and no wires below TopMetal2 other than the PLL's own. Metal1, Metal2, Metal4,
Metal5 and TopMetal1 are closed over the whole ring. Metal3 is closed too, except for
one slot in front of each of the PLL's 20 signal pins, from the ring's west edge to the
pin. A slot is the pin's height and half a micron either side (1.5 um), and the slots
lie between y = 66.25 and 143.75 um, so only each pin's own wire can enter the ring.
The core grid keeps off the whole area on all layers, and ``VDDA`` and ``VSSA`` cross
it on TopMetal2.

The PLL supply and keep-out check passes on top-route-3. Inside the ring it finds only
the 20 PLL nets, each within its slot, and only ``VDDA`` and ``VSSA`` among the supply
wires. The keep-out reaches the die's south and east edges, so nothing of the chip lies
within 30 um of the PLL as long as the chip stays outside the outline. In the merged
GDS the PLL is an empty cell named ``mc_pll``, and the chip must put the PLL owners'
layout in its place.

Supplies
--------

The core supply is ``VDD``/``VSS`` at 1.2 V. TopMetal2 straps 6 um wide run east to
west across the whole die and are the top's supply pins. Each net has a strap every
60 um, with the other net's straps between them (``VSS`` centred at y = 20 + 60k um and
``VDD`` at y = 50 + 60k um), 29 straps a net. They reach both the west and the east
edge, except the three ``VDD`` and four ``VSS`` straps over the PLL and its keep-out
(y = 20 to 200 um), which stop 2 um short of the keep-out's west edge and can only be
fed from the west. Over the lanes the top drops vias onto the lanes' supply pins, which
are TopMetal1 straps 4 um wide, a strap of each net every 50 um. TopMetal2 is the kit's
top layer, so the chip can only feed the straps at their ends, by running TopMetal2
into them at the west and east edges.

The strip has Metal1 rails along its rows and TopMetal1 straps 4 um wide in pairs, a
``VSS`` strap and a ``VDD`` strap 6 um apart. The pairs stand a quarter of a lane pitch
(167.64 um) apart, and three of them stand in the middle of the channels and run up to
the northmost TopMetal2 strap of their net. The channels have no rows, so within them
those pairs drop no vias to the lower layers. The pair over the PLL region starts just
north of the keep-out, and a short pair near the west edge (x = 42.5 and 49.3 um) serves
the rows west of the decoded picture's write buffer. The SRAMs of the strip have Metal5
straps 2 um wide at a 33.6 um pitch over their supply pins.

``VDDA`` and ``VSSA`` come up from their pins on the south edge as 10 um TopMetal2
straps straight to the PLL's supply pins, 50 um long, and touch nothing else. They must
reach the pins from the chip's analog supply without joining ``VDD`` or ``VSS``. The
PLL's owners quote 8 mA.

IR drop
~~~~~~~

The specification allows 3% static drop on each digital rail and 2% on the PLL supply
at 8 mA. Within the block the 3% is split into 1% for the lane and 2% for the top, since
their drops add. Sign-off holds all TopMetal2 pin shapes of the top at the supply (84
shapes on ``VDD`` and 83 on ``VSS`` in top-route-4, and the same in top-outline-1), so the
figures below are the drop below the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Lane (1%)
     - Top (2%)
     - Sum (3%)
     - Runs
   * - ``VDD``
     - 0.147%
     - 1.027%
     - 1.174%
     - release 1.6, IR split, at the paced workload's power
   * - ``VSS``
     - 0.126%
     - 0.993%
     - 1.119%
     - release 1.6, IR split, at the paced workload's power
   * - ``VDDA``, ``VSSA`` at 8 mA (2%)
     -
     - 0.029% (0.351 mV)
     -
     - PLL supply check on top-outline-1

Sign-off's IR check reads 0 mV on ``VDDA`` and ``VSSA``, because the PLL's Liberty views
give it no power. The project's PLL supply check stands in for it with the quoted 8 mA.

As budgets, the lane's 1% and the top's 2% take the whole 3%, and nothing is left for
the chip's grid. The share that the block leaves to the chip's grid, from its supply
pads to any point of our TopMetal2 straps, is 3% less that sum: 2.25% on ``VDD`` and 2.24% on ``VSS``.
That share also covers the drop along the straps themselves, which sign-off does not
see. A strap of 440 squares at the 0.0145 ohm a square that the PLL supply check takes
is 6.39 ohm. With a net's current spread evenly over its 29 straps, the drop along
them is about 27 mV per ampere with each strap fed at both ends and about 110 mV per
ampere with each strap fed at its west end alone. The subsystem draws 147.3 mW on the
workload (123 mA), the sum of two runs: the top's own 30.0 mW from its sign-off and
29.32 mW for each lane from the lane's sign-off on its share of the workload (record
Release 1.3). That is 3.3 mV and 13.5 mV along the straps. We recommend feeding both
ends. On the analog pair the chip
may use the remaining 2% less 0.029%, about 23.6 mV on each of ``VDDA`` and ``VSSA``.

Metal fill and density
----------------------

The block holds standard-cell fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no
decaps) in the free sites of its rows, and no metal fill on any layer. Sign-off's DRC
does not check density at either level, and we have not measured it.

The kit's technology LEF asks for 35% to 60% on Metal1 to Metal5 and 25% to 70% on
TopMetal1 and TopMetal2, in windows of 200 x 200 um stepped by 100 um. Our supply
straps alone reach about 20% of TopMetal2 (a 6 um strap every 30 um). TopMetal1 reaches
about 16% over the lanes (a 4 um strap every 25 um) and about 5% in the strip (a pair
of 4 um straps every 167.64 um). The chip's fill must therefore add metal over the
whole block on both top layers, and on the lower layers wherever the routing leaves
gaps. The channels hold no cells and no Metal1. In addition the chip's fill must:

- Leave the PLL and its keep-out ring free of fill on Metal1 to TopMetal1, because the
  ring holds no metal below TopMetal2 but the PLL's.
- Keep TopMetal2 fill a spacing rule clear of ``VDDA`` and ``VSSA``. Whether TopMetal2
  fill over the PLL is allowed is for the PLL's owners to say.
- Check the density windows that cover the keep-out with the PLL's layout in place,
  since that area of 240 x 210 um holds no metal of ours below TopMetal2.

Our parasitics were extracted without fill. The fill adds capacitance that our timing
has not seen, so the chip should extract the block again with its fill, or at least
check it against the slack left (Port timing).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``ref_clk``
     - port, south edge
     - 37.037 ns (27 MHz)
     - the PLL's ``REF``, and every flop in shift
   * - ``core_clk``
     - ``u_pll/CLKOUT``
     - 7.482 ns (133.65 MHz)
     - everything but the ring node and registers
   * - ``ring_clk``
     - port, west edge
     - 40 ns (25 MHz)
     - the ring node and registers
   * - ``clk_out``
     - generated on the output port
     - as ``core_clk`` in func, as ``ref_clk`` in shift
     - the blocks that drive the syntax, residual and AXI ports
   * - ``clk`` of each lane
     - lane port
     - 7.482 ns in func, 37.037 ns in shift
     - the lane

The PLL's defaults give 27 MHz / 5 x 99 / 4 = 133.65 MHz, so ``core_clk`` is locked in
frequency to ``ref_clk``. Its phase is not, and the PLL's timing views have no arc from
``REF`` to ``CLKOUT``, so the two are timed as unrelated. ``ring_clk`` is asynchronous
to both. The crossings between them are bounded as listed under Timing exceptions. In
func no register runs on ``ref_clk``. All clocks have 0.22 ns of setup and 0.05 ns of
hold uncertainty and 5% derates on cells and wires.

``clk_out`` leaves from the register tree at the point that arrives with the mean clock
of the port registers, because the port budgets count from that mean. The chip must
clock the partners of the syntax, residual and AXI ports from ``clk_out``. The PLL
drives only a short wire to the test clock multiplexer, beside the keep-out, within its
0.1 pF limit, and the tree starts there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow corner
     - Fast corner
     - Run
   * - top's registers from ``u_pll/CLKOUT``
     -
     - 2.480 to 2.587 ns, mean 2.539 ns
     - 0.972 to 1.026 ns, mean 1.004 ns
     - top-route-4 (clock check, release 1.1)
   * - top SRAM clock pins from ``u_pll/CLKOUT``
     -
     - 2.185 to 2.260 ns
     - 0.857 to 0.896 ns
     - top-route-4 (clock check, release 1.1)
   * - ``clk_out`` from ``u_pll/CLKOUT``
     -
     - 2.649 ns
     - 1.158 ns
     - top-outline-1 (clock check, release 1.3)
   * - lane clock pins from ``u_pll/CLKOUT``
     -
     - 1.254 to 1.287 ns
     - 0.562 to 0.579 ns
     - top-outline-1 (clock check, release 1.3)
   * - a lane's registers behind its clock pin
     -
     - 1.610 to 1.798 ns, mean 1.656 ns
     - 0.696 to 0.827 ns, mean 0.736 ns
     - release 1.5 (lane latency files)
   * - lane registers from ``u_pll/CLKOUT``
     -
     - 2.608 to 2.717 ns
     - 1.154 to 1.235 ns
     - top-outline-1 (clock check, release 1.3)
   * - port registers of ``core_clk``, mean, and ``clk_out`` against it
     - 0.3 ns
     - 2.663 ns, -0.013 ns
     - 1.168 ns, -0.010 ns
     - top-outline-1 (clock check, release 1.3)
   * - ``ring_clk`` from its port to the ring's port registers, mean and latest
       against it
     - 1.2 ns against the mean
     - 3.018 ns, 0.056 ns
     - 1.248 ns, 0.031 ns
     - top-route-3 (partial sign-off)
   * - ``ref_clk`` in shift from its port to the port registers, mean and latest
       against it
     - 1.111 ns against the mean
     - 3.451 ns, 0.166 ns
     - 1.455 ns, 0.140 ns
     - top-route-3 (partial sign-off)
   * - insertion from ``u_pll/CLKOUT`` to any flop or SRAM, skew over both levels, and
       ``clk_out`` against the mean of the port registers
     - 5.1 ns, 0.7 ns, 0.3 ns
     - 2.853 ns, 0.391 ns, -0.013 ns
     - 1.296 ns, 0.214 ns, -0.010 ns
     - release 1.3, clock check across both levels

In release 1.0, on the flow's figures, the lanes' registers saw the clock 3.02 to 3.36 ns after
``u_pll/CLKOUT`` at the slow corner (pin plus latency), against 3.10 to 3.26 ns for the
top's registers, and ``clk_out`` arrived within 0.011 ns of the top registers' mean.

The timing of the reference itself
(jitter, duty cycle) and the PLL's lock time are the PLL owners' figures and have not
been given yet. The simulation model locks 64 reference cycles after ``EN`` rises.

Resets and start-up
-------------------

The block has two reset pins, ``core_rst_n`` and ``ring_rst_n``, both active low. Each
asserts at once and is released through a synchronizer in its domain. The core
reset synchronizer is also held by a low PLL lock. ``core_rst_n`` is the ARESETn of both
AXI interfaces.

Power-up runs in this order:

#. The supplies come up with ``ref_clk`` and ``ring_clk`` running and ``test_mode`` low.
#. ``core_rst_n`` and ``ring_rst_n`` are held low together. Only this joint reset clears
   the PLL controls, so without it ``EN`` and the dividers start unknown. The four-state
   runs held both low together for 40 to 60 ring cycles, and no shorter pulse has been
   simulated.
#. The resets are released, in either order (the testbench releases the ring first,
   the four-state runs release both together). The ring node leaves reset after its
   synchronizer and drops frames that arrive in its first two ring cycles. On its first
   ring cycle the dividers take their defaults (``PLL_DIV`` = 0x4C44), and ``EN`` rises
   four ring cycles later.
#. The PLL locks. ``LOCK`` reaches the ring as ``STATUS.LOCK`` through a two-flop
   synchronizer, and reaches the core's reset synchronizer through another.
#. The core leaves reset two core cycles after the synchronized lock rises, provided
   ``core_rst_n`` is high. In the first four-state run ``LOCK`` rose at 4,426 ns and the
   core left reset five core cycles later (simulation model, not the real PLL).
#. The ring master writes the picture settings and starts a picture through ``CTRL``.

To run the PLL at other dividers, the ring master writes ``PLL_CTRL.EN`` = 0, then
``PLL_DIV``, then ``EN`` = 1, waits for ``STATUS.LOCK``, clears ``STATUS.LOCK_LOST`` and
pulses ``core_rst_n``. A write to ``PLL_DIV`` while ``EN`` is 1 is ignored. Dropping
``EN`` stops the PLL, and with it ``core_clk`` and ``clk_out``, and the loss of lock
holds the core in reset until ``core_rst_n`` is pulsed. A ``core_rst_n`` pulse given
before the lock returns also ends the hold, and the core leaves reset once the lock is
back. The testbench's
``start_in_reset`` run goes through this sequence, with the default dividers written
back before ``EN`` rises, so no other divider setting has been simulated.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` alone
     - The core registers and both AXI interfaces reset. A picture in flight is
       abandoned and the ring sets ``STATUS.ABORT``, not ``DONE``. The PLL and the ring
       registers keep their state. A pending start waits and is taken when the core
       leaves reset.
   * - ``ring_rst_n`` alone
     - The ring node and registers reset, except ``PLL_CTRL`` and ``PLL_DIV``. A
       running picture completes on its copy of the settings, and its ``DONE`` is
       lost. While the node is in reset, ``ring_out_valid`` is low, so frames passing
       through it are lost.
   * - both together
     - Everything resets. ``EN`` clears at once, the PLL stops, and ``clk_out`` stops
       with it.
   * - loss of PLL lock
     - The core is held in reset until ``core_rst_n`` is pulsed, and
       ``STATUS.LOCK_LOST`` is set. A picture in flight is abandoned and
       ``STATUS.ABORT`` is set, as for ``core_rst_n``.

While the logic behind a port is in reset the port accepts no transfer
(``syn_ready``, ``res_ready``, ``axr_rready`` and ``axw_bready`` are low) and no request
leaves. The four-state runs show these outputs known and low from the moment the resets
fall, while the core waits for lock and before the PLL clock runs.

The chip must reset the syntax source, the residual source and the AXI fabric with
``core_rst_n``, and they must discard what they hold. The ports carry no picture or
block markers, so the core could not find its place again in a stream that outlived
its reset. Outstanding AXI bursts end with the reset, and the fabric must not deliver
their responses afterwards. Because ``clk_out`` stops while the PLL is off, these
partners must enter reset without their clock.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers, and
``clk_out`` leaves the block with that arrival, so for the chip the reference edge is
``clk_out`` at our pin. The ring ports count from the ring registers' mean ``ring_clk``
arrival, which is about 3.0 ns behind the ``ring_clk`` pin at the slow corner
(Clocks).

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Reference
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``syn_*``
     - func, shift
     - ``clk_out``
     - 0.0, 3.4 ns
     - 0.0, 3.4 ns
   * - ``res_*``
     - func, shift
     - ``clk_out``
     - 0.0, 3.0 ns
     - 0.0, 3.0 ns
   * - ``axr_*``, ``axw_*``
     - func, shift
     - ``clk_out``
     - 0.0, 4.1 ns
     - 0.0, 4.1 ns
   * - ``ring_in_*``, ``ring_out_*``
     - func, shift
     - ``ring_clk`` at the ring registers (``ref_clk`` in shift)
     - 0.0, 20.0 ns
     - 0.0, 20.0 ns
   * - ``scan_in``, ``scan_out``
     - func, shift
     - ``clk_out``
     - 0.0, 2.0 ns
     - 0.0, 2.0 ns
   * - ``scan_en``
     - shift (held at 0 in func)
     - ``clk_out``
     - 0.0, 1.0 ns
     -
   * - ``test_mode``
     - static (0 in func, 1 in shift)
     -
     -
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     -
     - see Timing exceptions
     -

In shift ``clk_out`` forwards ``ref_clk``, and the same budgets hold against it. For the
chip this means:

- An input must arrive at our pin no later than the maximum after the ``clk_out`` edge at
  our pin, and must not change before that edge (minimum 0.0 ns). The chip's clock tree
  from ``clk_out`` to its launching registers counts against its share.
- An output may change as soon as the ``clk_out`` edge. The chip's path from our pin to
  its capturing register, setup included, may take the maximum. The chip's tree latency
  from ``clk_out`` gives its capturing registers that much more time for setup, and the
  same amount must be covered on its hold side.
- Inputs are assumed driven by ``sg13g2_buf_2`` and outputs loaded with 15 fF,
  about one repeater at the pin. A weaker driver or a heavier load, ``clk_out``
  included, must be buffered at the pin or timed again.

At these budgets the ports of the routed top keep +0.230 ns of input setup and
+1.064 ns of output setup at the slow corner, and +0.148 ns of input hold and +0.191 ns
of output hold at the fast corner, in func. In shift the least is +0.079 ns of hold,
from ``ring_in_data[1]`` at the fast corner. The worst setup path of the top, +0.106 ns,
runs from ``blk_dispatch`` into ``blk_data[73]`` of lane 0 (top-route-3, partial
sign-off).

Lane budgets
~~~~~~~~~~~~

Every data port of the lane is registered inside the lane, and the top drives each
lane input from a register and takes each lane output into a register. A path across
the lane's edge is one register-to-register path of 7.482 - 0.22 = 7.262 ns, split at the
lane pin. The budgets are derived in the specification (Lane budgets) from the routed
top's latest arrivals and requirements at the farthest lane, with 0.3 ns of margin, and
stand in ``constraints/mc_lane_budgets.tcl``. As built at release 1.1, counted from the
lane's mean register clock:

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``blk_valid``, ``blk_ready``
     - 0.0, 4.6 ns
     - 0.0, 6.4 ns
   * - ``blk_data``
     - 0.0, 5.8 ns
     -
   * - ``rsd_valid``, ``rsd_ready``
     - 0.0, 3.1 ns
     - 0.0, 6.0 ns
   * - ``rsd_data``
     - 0.0, 4.6 ns
     -
   * - ``fill_valid``, ``fill_pic``, ``fill_beat``, ``fill_entry``
     - 0.0, 4.8 ns
     -
   * - ``fill_data``
     - 0.0, 5.8 ns
     -
   * - ``fill_credit``
     -
     - 0.0, 3.6 ns
   * - ``miss_ready``, ``miss_valid``
     - 0.0, 3.3 ns
     - 0.0, 5.9 ns
   * - ``miss_data``
     -
     - 0.0, 4.1 ns
   * - ``pix_ready``, ``pix_valid``
     - 0.0, 4.8 ns
     - 0.0, 4.9 ns
   * - ``pix_data``
     -
     - 0.0, 3.6 ns
   * - ``rst_n``
     - 0.0, 3.8 ns
     -
   * - ``scan_en``
     - 0.0, 3.0 ns
     -
   * - ``scan_in``, ``scan_out``
     - 0.0, 2.3 ns
     - 0.0, 5.9 ns

The same budgets hold in ``shift``, at 37.037 ns. The lane closes to them in both modes,
and the routed top keeps every pin of every copy within them in both modes at both
corners (budget check, record Release 1.3): its least margin is 0.396 ns on a maximum
(``u_lane3/pix_ready``) and 0.138 ns on a minimum (``u_lane0/fill_data[0]``).
The top's flow reads budget views of the lane, whose port arcs are these budgets, so a
change of the top is closed against the budgets and not against the lane's own timing.
``scan_en`` is held constant in both sign-off modes, so only the lane's own budget
applies to it. Every lane pin is on the lane's south edge, facing the strip, with the
block, fill and miss pins in the lane's west 380 um.

The lane's clock latency from its ``clk`` pin to its registers is 1.610 to 1.798 ns
(mean 1.656 ns) at the slow corner, measured on the routed lane of release 1.5 at the
clock slew that the top's tap gives the pin, within the first split of 1.8 ns. The
clock passes the lane's idle gate at the pin and, for most registers, a gate that
synthesis inferred. It was 1.463 ns in releases 1.3 to 1.4.2, 1.213 ns with the caches
stacked (release 1.1) and 1.603 ns on release 1.2's outline. The idle gate stops the
whole lane's clock while the lane holds no work and no valid is offered at its pins, so
the lane's clock pin and ``blk_valid``, ``rsd_valid``, ``fill_valid`` and ``rst_n`` must
reach it as the lane's budgets state; the gate's enable is timed in the lane's views.
Across both levels at release 1.6, the clock check read an insertion of 3.388 ns and a
skew of 0.639 ns (slow) and 0.274 ns (fast), with ``clk_out`` 0.102 and 0.039 ns after
the port registers' mean (record Release 1.6). The top's clock gates have buffers in
front of their clock pins where their registers would come early, so the registers
behind a gate arrive with the ungated ones.
The top balances its taps against the lane's mean latency, so a lane's clock pin sees
the clock 1.25 to 1.29 ns after ``u_pll/CLKOUT``. The lane's clock pin carries 42.9 fF
in its slow timing view, since the lane's first clock inverter stands 149 um from it.

Timing exceptions
-----------------

A chip that times the block flat, from its netlist and parasitics, must carry the
block's clock definitions and these exceptions from ``constraints/ickworth_mc.sdc``.
Sign-off counts 18 exceptions covering 656 endpoints (top-route-3, partial sign-off),
each with its reason beside it in the constraints.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``core_clk`` defined on ``u_pll/CLKOUT``, ``clk_out`` generated on its port
     - all
     - The PLL's views have no arc from ``REF`` to ``CLKOUT``, so the core clock must
       start at the PLL's output.
   * - To ``u_pll/EN`` and the dividers: at most 40 ns, and no hold check outside shift
     - all
     - The ring node writes the dividers only while ``EN`` is 0 and raises ``EN`` four
       ring cycles later, so the PLL never samples a moving value. The assertion
       ``divider_static`` and the PLL model hold this in all bench runs, and the same
       path is a static crossing. In shift the control registers and the PLL's ``REF``
       both run on ``ref_clk``, so hold is checked there.
   * - Through ``u_pll/LOCK``: at most 7.482 ns, no hold check
     - all
     - ``LOCK`` reaches only the first stages and clears of the lock synchronizers. In
       shift ``EN`` is low, so ``LOCK`` stays 0.
   * - To the synchronizer first stages (``*.stage1*/D``): at most 7.482 ns
     - all
     - Single-bit crossings (start request and acknowledge, status, lock) through
       two-flop synchronizers.
   * - ``ring_clk`` to ``core_clk``: at most 7.482 ns, no hold check
     - all
     - The core copies the picture settings only after the start request has passed
       its synchronizer, and they stay still until the acknowledge returns. The
       lockup latches shift only while both domains run on ``ref_clk``.
   * - ``core_clk`` to ``ring_clk``: at most 40 ns, no hold check
     - all
     - Status goes through synchronizers, and the scan connections into the ring flops
       at the chains' heads carry data only in shift.
   * - ``scan_en``, ``scan_in`` to ``ring_clk``: at most 40 ns, no hold check
     - func
     - Scan data reach the ring flops only in shift, where both domains run on
       ``ref_clk``.
   * - ``core_rst_n``, ``ring_rst_n``: at most 7.482 ns, no removal check
     - func
     - Both assert at once and are released through synchronizers.
   * - ``ring_rst_n``: at most 37.037 ns, no removal check, and ``core_rst_n`` held at 1
     - shift
     - The synchronizers are bypassed and the tester holds both pins still. Through the
       bypassed synchronizer the core reset would clear every core flop and the lanes
       at once, so it is held released, as the scan shift simulation holds it.

The clock-domain crossings that sign-off checks are listed in
``signoff/ickworth_mc.toml``: synchronized levels for the start request and acknowledge,
the status bits, the core's lost-lock flag and ``LOCK``, the two reset pins, the start
snapshot as a qualified bus, and the PLL controls as static.

Test
----

Scan has 16 chains at the top. Chain ``k`` runs from ``scan_in[k]`` through a top
segment into lane ``k div 4`` at its ``scan_in[k mod 4]``, through that lane's chain
and out at ``scan_out[k]``. Each top segment starts with its ring-domain flops,
followed by a lockup latch that is open while the ring clock is low, and then its core
flops.

In the routed layouts the top's segments hold 175 to 198 flops (3,145 in all) and the
lane's chains 1,273 to 1,275 flops (5,098 a lane), by the floorplan and scan check. A
chain is therefore at most 1,473 flops long, and a full load at 27 MHz on ``ref_clk``
takes at most 54.6 us. At the top, shift timing has +4.843 ns of setup at the slow
corner and +0.079 ns of hold at the fast corner (top-route-3, partial sign-off), and
the lane +29.83 and +0.082 ns (release 1.0). The shift simulation of every chain on the
final netlists of both levels passes (release 1.0).

In shift the tester must hold:

- ``test_mode`` at 1 for the whole test. It switches both test clock multiplexers to
  ``ref_clk``, bypasses the reset synchronizers and holds the PLL's ``EN`` low.
- ``core_rst_n`` and ``ring_rst_n`` high and still, because with the synchronizers
  bypassed they reach the flops' clears directly.
- ``scan_en`` at 1 through the shift. It also enables the clock gates.
- ``ref_clk`` at 27 MHz or slower. ``ring_clk`` is not used.

The SRAMs are clocked in shift and can be written by their shifting drivers, so their
contents are lost after a test. Their BIST inputs are tied off in the wrappers, so the
chip has no test access to the eleven SRAMs. The constraints have no capture mode,
so a capture cycle on ``ref_clk`` is not timed, and no pattern set has been generated.

Hand-off files
--------------

``make handoff`` builds the hand-off set from the final databases of both levels, as
``make signoff`` leaves them, into ``build/handoff/``. It never rebuilds a level. Every
view is written from the routed database of its level, and ``MANIFEST.txt`` lists every
file with its size and SHA-256. ``make handoff-views`` then copies the LEF and Liberty
views of both levels into ``views/``, where they are committed. The sign-off
configuration of each level compares its committed copies with the ones just built, so
a copy that no longer matches its layout fails sign-off. ``make signoff`` therefore
builds each level's LEF and Liberty views (``make handoff-lane-views`` and
``make handoff-top-views``) before it signs that level off.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
     - In ``build/handoff/``
     - Committed copy
   * - GDS (the top's holds the lanes and SRAMs, and the PLL as an empty cell)
     - both
     -
     - ``gds/LEVEL.gds``
     -
   * - LEF abstract
     - both
     -
     - ``lef/LEVEL.lef``
     - ``views/LEVEL.lef``
   * - Liberty
     - both
     - slow, typical, fast
     - ``liberty/LEVEL_CORNER.lib``
     - ``views/LEVEL_CORNER.lib``
   * - netlist, without and with supplies
     - both
     -
     - ``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v``
     -
   * - SPEF
     - both
     - maximum and minimum
     - ``spef/LEVEL_max.spef``, ``spef/LEVEL_min.spef``
     -
   * - SDC, each mode as sign-off reads it
     - both
     - func, shift
     - ``sdc/LEVEL_MODE.sdc``
     - sources in ``constraints/``
   * - PLL abstract, timing views, stub and model
     - ``mc_pll``
     - slow, typical, fast
     - ``pll/``
     - ``views/mc_pll*``, ``rtl/top/mc_pll.sv``, ``tb/mc_pll_model.sv``
   * - GDS and port checks
     - both
     -
     - ``reports/gds.txt``, ``reports/LEVEL_ports.txt``
     -
   * - flat timing across both levels
     - both together
     - func, shift at the slow and fast corners
     - ``flat_timing/report.txt``
     -

In the names ``LEVEL`` is ``ickworth_mc`` or ``mc_lane``, ``CORNER`` is ``slow``,
``typ`` or ``fast`` and ``MODE`` is ``func`` or ``shift``. The corners are slow (1.08 V,
125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). Some notes on the views:

- The top's GDS is checked against the lane's own (four copies, every layer equal) and
  both are copied without time stamps. The PLL and the SRAMs' empty bit-cell kit cells
  are the only empty cells allowed.
- The netlists leave out the filler cells and keep every other cell, antenna diodes
  included.
- The SPEF files are the nominal extraction with its capacitance scaled by 1.12 and
  0.88. The slow views are timed on the maximum, the fast views on the minimum and the
  typical views on the nominal extraction.
- The top's Liberty views carry the budgets of the syntax, residual, AXI and scan ports
  as checks and arcs against ``clk_out``, because ``core_clk`` starts inside the block.
  Setup is the period less the input budget and hold the minimum input delay. Clock to
  output is the period less the output budget. The block is timed a second time with
  every figure of the PLL's model scaled by 1.5, and the pins whose figures move are
  marked as estimates in their pin groups and listed in the manifest.
- The ports check holds the abstract, the netlist and the three Liberty views of each
  level to the same ports.
- The flat timing check runs on the hand-off's own netlists and parasitics. When it
  fails, the other views are still built and ``make handoff`` fails at the end.

The hand-off set of release 1.0 held 44 files, with flat timing passing (record
Release 1.0); the set of release 1.1 is listed in its record.

Spare cells and metal-only changes
----------------------------------

Both levels hold spare cells for a change in the metal layers alone (see the
specification, Spare cells). A group has two flops with reset (``sg13g2_dfrbpq_1``),
two inverters, one each of NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21 and OAI21, one
``sg13g2_buf_8``, and the four tie cells that hold their inputs. The groups stand on a
100 um grid, fixed, and every spare name starts with ``spare_``.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Flops
     - Gates
     - Area
   * - ``mc_lane`` (each copy)
     - 76
     - 152
     - 988
     - 18,616 um2
   * - ``ickworth_mc`` (strip)
     - 51
     - 102
     - 663
     - 12,492 um2

A change is made on the routed database of the release that it changes:

- The base is rebuilt from that release's committed files and compared with the SHA-256
  of its release DEFs, which the release record keeps.
- The changed RTL is synthesized as usual. The ECO stage derives the patch from that
  netlist, maps it onto the nearest unused spares, cuts their tie connections, connects
  the patch and routes only the changed nets, adding, removing and moving no cell.
- Sign-off's frozen check holds the changed level to the base's DEF: the same cells in
  the same places with fill (``base_layers``), the same ports, pins and outline. Its
  equivalence check compares the final netlist with the resynthesized RTL.

Release 1.4.1 adds STATUS bit 8 (START_LOST) to the top this way (record Release
1.4.1). The patch takes nine gates and one flop from the spare groups ``spare_3_1``,
``spare_3_2`` and ``spare_4_1``, beside the ring registers, and 2,881 um of wire on
Metal2 to Metal5. The flop takes its clock from a ring-clock leaf with room and its
reset from REJECT's reset net. Antennas on the new nets are cured with metal bridges
alone, since a diode would take the place of fill. The make flow builds the top so when
``eco/base.mk`` names a base (``flow/function_eco.mk``), and the ECO report is
``reports/function_eco.rpt`` in the top's build. The spares left after it:

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - INV
     - NAND2
     - NOR2
     - AOI21
     - OAI21
     - AND2, OR2, XOR2, MUX2, BUF8
   * - ``mc_lane`` (each copy)
     - 152
     - 152
     - 76
     - 76
     - 76
     - 76
     - 76 each
   * - ``ickworth_mc``
     - 101
     - 100
     - 49
     - 50
     - 50
     - 48
     - 51 each

The pins of both levels stand fixed in their tables (Outline and pins), so a change
never moves them. Every leaf of the lane's clock tree drives seven sinks or fewer, one
under the fanout limit, so a new lane flop can join the nearest leaf. The top's leaves
take up to eight, and a new top flop must find a leaf with room (review case 45).

Open and estimated items
------------------------

- Release 1.6's sign-off status is in the record Release 1.6 and the README. The
  pending list holds both levels' utilization, under the band after clock gating. The
  items below stay open.
- The lanes' timing views carry no power. The top's power check adds each lane's power
  from the lane's own sign-off on the paced workload, so the subsystem's 50.7 mW at
  one macroblock every 540 cycles (typical corner) is the sum of two runs, not one
  simulation of the whole. The lane bench idles a lane less than the top's traffic
  does (specification, Power).
- Global routing of the top after the clock tree leaves 51 tracks over capacity along
  the strip, and detailed routing clears them (record Release 1.6).
- A metal-only change can add no antenna diode, and a new top flop may find no clock
  leaf with room nearby (Spare cells and metal-only changes).
- In sign-off's comparison of the final netlists with the RTL, 129 compare points of the
  lane and 46 of the top rest on 20,000 random cycles. Both levels are also proved in two
  stages: the equivalence checker proves the lane's placed netlist and the top's
  synthesized netlist equal to the RTL, and sign-off's own equivalence check each final
  netlist equal to the synthesized one (see
  the checks document, Equivalence with the RTL).
- Eight syntax and residual inputs have no antenna diode at the first gate behind the
  pin (Outline and pins).
- Shapes of the layout reach up to 0.63 um beyond the south edge of the outline
  (Outline and pins).
- Static IR is read with the TopMetal2 pins as ideal sources (see IR drop). The drop
  along the straps is our estimate only.
- Density is not checked and no metal fill is drawn.
- The PLL's views carry our bounds until its owners give theirs. Its lock time,
  reference requirements and layout are not in the project.
- The kit gives nominal extraction rules only, so the slow and fast parasitics are the
  nominal capacitance scaled by 1.12 and 0.88 (note of sign-off's corners check).
- No capture mode is constrained, no scan pattern set exists, and the SRAMs have no
  test access.
