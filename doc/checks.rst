Project checks
==============

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` holds a placed level and the flow's settings to the
floorplan and scan targets of the specification. It reads the level's placed DEF, the
kit's technology, cell and SRAM LEFs, the PLL abstract in ``views/`` and, at the top,
the lane abstract. The script parses the DEF and LEF text itself, so it needs no layout
tool and runs in a second. The routing layers come from the level's ``config.mk`` and
from every ``set_routing_layers`` line in ``flow/*.tcl`` and ``flow/LEVEL/*.tcl``.

.. code-block:: sh

   python3 scripts/check_floorplan.py --level mc_lane --def build/mc_lane/3_place.def \
     --netlist build/mc_lane/synth/synth.v
   python3 scripts/check_floorplan.py --level ickworth_mc --def build/ickworth_mc/3_place.def \
     --lef build/mc_lane/views/mc_lane.lef --netlist build/ickworth_mc/synth/synth.v

It prints one row for each item, with PASS, FAIL or NOT CHECKED and the measured
figure, and exits 1 when any item fails. A check that can't run fails: a missing file,
a DEF that ends early, a statement it does not know, a section whose entry count
differs from its header, or a cell without a LEF makes every item that needs the
design fail with the reason.

Rules
~~~~~

.. list-table::
   :header-rows: 1

   * - Item (key)
     - Level
     - Rule
   * - die outline (``outline``)
     - top
     - Width over height is 1.5 within 1%.
   * - utilization (``utilization``)
     - both
     - Standard-cell area over free row area is 54.0% to 55.0%, in the lane and in the
       top. Free row area is the DEF's rows less macros, hard placement
       blockages and the rows of every exclusive region (``REGIONS`` with ``TYPE FENCE``),
       because only the region's own group in ``GROUPS`` may use them. The cells of that
       group are left out of the cell area too, and the figure states both. The lanes
       stand against the north edge (item lanes), so every free row of the top lies in its
       one strip along the south edge, and the top's figure is the strip's. With
       ``--netlist`` the synthesized cells count, those that the flow renamed or removed
       too; without it the placed cells count.
   * - lanes (``lanes``)
     - top
     - ``u_lane0`` to ``u_lane3`` stand in R0 in one row, in that order from west to east,
       with channels of 0 to 40 um, their tops on the north edge, the first on the west
       edge and the last on the east edge.
   * - row store (``row_store``)
     - top
     - ``u_mv_pred/u_row_store/u_macro`` is in MX within 30 um of the south edge, its pins
       facing north.
   * - write buffers (``wcb``)
     - top
     - ``u_wcb_dec/u_ram/u_macro`` and ``u_wcb_bg/u_ram/u_macro`` are in MX, within 30 um of
       the south edge, pins facing north, and at least 100 um from the west edge.
   * - PLL place (``pll``)
     - top
     - ``u_pll`` is in R0, 30 um (within 1 um) from the south and east edges.
   * - PLL keep-out cells (``keepout_cells``)
     - top
     - No instance overlaps the PLL grown by 30 um.
   * - PLL keep-out routing (``keepout_routing``)
     - top
     - On Metal1 to TopMetal1 the PLL and its ring are covered by the DEF's layer blockages
       and the PLL's own rectangular obstructions. The only openings allowed are on the
       PLL's pin layers, from the ring's west edge to the pins, within the pins' span and
       4 um beyond it on each side (the flow opens only one slot a pin on Metal3).
   * - caches (``caches``)
     - lane
     - See below.
   * - pin sides (``pins``)
     - both
     - See the table below.
   * - routing layers (``routing_layers``)
     - both
     - ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` are set, and they and every
       ``set_routing_layers`` range lie within Metal1 to Metal5.
   * - scan chains (``chains``)
     - both
     - See below.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Further rule
   * - ``syn_*``
     - north
     - over the channel between ``u_lane2`` and ``u_lane3``
   * - ``res_*``
     - north
     - over the channel between ``u_lane1`` and ``u_lane2``
   * - ``axr_*``, ``axw_*``, ``ring_*``, ``core_rst_n``, ``clk_out``
     - west
     - below the lanes, on Metal3 or Metal5
   * - ``ref_clk``, ``VDDA``, ``VSSA``
     - south
     - east third of the edge
   * - ``test_mode``, ``scan_*``
     - south
     - west third of the edge
   * - every lane pin
     - south
     -

A pin belongs to the edge that its shape is nearest, and its shape must come within
2 um of that edge. The thirds of an edge are judged at the shape's centre, and the
strip and the channels by the whole shape.
The core supply pins are left to the power grid checks. A top pin that no rule names fails, and
so does a rule that no pin matches.

In the lane both caches are turned and stand one against each side edge of the core at
its north end, their pin edges facing each other across the lane. The west cache is
``u_cache_ref/u_ram/u_macro`` and the east cache ``u_cache_bg/u_ram/u_macro``. The core
is taken as the extent of the DEF's rows, and its centre line runs halfway between its
west and east edges. The caches item passes when all of these hold:

- Both caches are turned (R90, R270, MXR90 or MYR90), the west one with its pins facing
  east and the east one with its pins facing west.
- Each cache stands within one site (0.48 um) of its side edge of the core.
- Each cache's top is at most one row (3.78 um) under the core's top.
- The distances of the two pin edges from the centre line differ by at most one site,
  and both caches stand at the same y.
- The east cache is the west one mirrored about a vertical line (MXR90 for R90, R270
  for MYR90), so that each data bit's pins stand at the same height on both.

The figure gives each cache's position, orientation and pin direction, the distance of
its pin edge from the centre line and the gap between its top and the core's top.

A scan chain is followed from ``scan_in[k]`` through each scan flop's ``SCD`` pin to its
``Q``, looking through buffers, inverters and lockup latches, until it reaches
``scan_out[k]``. The lane has 4 chains and the top 16, and at the top chain ``k`` must
pass ``u_lane(k div 4)`` from its ``scan_in[k mod 4]`` to its ``scan_out[k mod 4]``. Every
chain holds at least one flop of its level, and every scan flop lies on exactly one
chain. A chain that forks, loops, ends on another port or stops at an open output
fails. While no scan flop's ``SCD`` is driven by anything but a tie cell, the item reads
NOT CHECKED with the line ``chains: not stitched; scan insertion is a later stage``.

A known miss can stand in the pending list given with ``--pending``, as a row
``floorplan.LEVEL.KEY`` with its reason. That item then reads ``FAIL pending`` and does
not fail the run. A row under which nothing fails is itself a failure.

How it was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/floorplan_bad/make_floorplan_cases.py`` writes small DEFs, a lane and PLL abstract
for them and two routing settings. Each bad case differs from a passing layout in one
fault, and ``scripts/test_check_floorplan.py`` runs all of them on every landing. It also
checks that the generator's passing layouts pass, that an unstitched lane reads NOT
CHECKED, that a fenced region's rows and cells are left out of the lane's utilization,
and that the committed files are what the generator writes.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Result
   * - ``lane_cache_r0.def``
     - west cache in R0, pins facing south
     - caches FAIL, ``u_cache_ref.u_ram.u_macro is in R0, not turned``
   * - ``lane_east_cache_r90.def``
     - east cache in R90 like the west one, pins facing east
     - caches FAIL, ``u_cache_bg.u_ram.u_macro has its pins facing east, not west towards
       the centre line`` and ``is not the mirror of u_cache_ref.u_ram.u_macro in R90, which
       is MXR90``
   * - ``lane_east_cache_low.def``
     - east cache one row lower
     - caches FAIL, ``caches at y 994.14 and 990.36 um, not at the same y``
   * - ``lane_cache_off_edge.def``
     - west cache 20 um off the west core edge
     - caches FAIL, ``u_cache_ref.u_ram.u_macro stands 20.00 um off the west core edge``
   * - ``lane_chain_open.def``
     - one flop's ``SCD`` left open in chain 2
     - scan chains FAIL, ``chain 2 ends at net scan_q_2_0 after 1 flop``
   * - ``lane_block_north.def``
     - block descriptor pins on the north edge
     - pin sides FAIL
   * - ``lane_dense.def``
     - lane rows filled to 56.3%, as in the lane of release 1.1
     - utilization FAIL, ``miss: 1.3 points over the 55 % ceiling``
   * - ``lane_truncated.def``, ``top_truncated.def``
     - file cut inside ``NETS``
     - every design item FAIL, ``no END NETS``
   * - ``top_keepout.def``
     - a buffer inside the PLL ring
     - PLL keep-out cells FAIL, ``keep-out holds 1 instance: u_clk_rst.core_mux_buffer``
   * - ``top_keepout_metal4.def``
     - no Metal4 blockage over the ring
     - PLL keep-out routing FAIL, ``Metal4 open over 23400.0 um2``
   * - ``top_keepout_metal2_gap.def``
     - Metal2 opening 6 um above the pin access
     - PLL keep-out routing FAIL, ``Metal2 open over 189.0 um2 outside the pin access``
   * - ``top_south_sparse.def``
     - the strip filled to 50%
     - utilization FAIL, ``miss: 4.0 points under the 54 % target``
   * - ``top_row_store_r0.def``
     - row store in R0, pins facing the south edge
     - row store FAIL
   * - ``top_ring_high.def``
     - ring pins on the west edge beside lane 0
     - pin sides FAIL
   * - ``top_syntax_over_lane.def``
     - two syntax pins over lane 2
     - pin sides FAIL
   * - ``top_lanes_low.def``
     - lanes two rows below the north edge
     - lanes FAIL
   * - ``top_lanes_narrow.def``
     - lanes 9.6 um in from the west and east edges
     - lanes FAIL
   * - ``config_topmetal.mk``
     - ``MAX_ROUTING_LAYER = TopMetal1``
     - routing layers FAIL, ``MAX_ROUTING_LAYER TopMetal1 lies outside Metal1-Metal5``

Sizing model
~~~~~~~~~~~~

The outline comes from ``flow/floorplan_size.py`` (Ickworth-MC specification, Sizes), which
must count free rows as the check above does. ``scripts/test_floorplan_size.py`` holds it
to the check's figures for release 1.2's placed levels (777,322 um2 in the lane, 484,104 um2
in the strip, each within 2 um2), to the side-cache cut of 269 sites by 114 rows at two
lane heights, to the dropped row pieces under 20 um, to the derived outline's 54.23% and
54.74%, to the narrower lanes of the specification's table (54.99% and 55.08% for the
top), to the die width that the PLL keep-out needs (2,620.80 um), and to the band,
channel and aspect limits. With the narrow pieces counted as free
(``MIN_ROW_PIECE = 0.0``) four of its eight tests fail, the strip's count among them.

Spare cells in the checks
-------------------------

The spare groups (specification, Spare cells) are placed after the last stitch of the
scan chains, so every check that reads the chains, the registers or the netlist meets
them. They are treated as follows, and each was run on a layout with the spares:

- The floorplan and scan check counts only the flops on chains (5,098 in the lane, as
  before), and reports the spare flops on no chain and those a change has taken into
  use (in release 1.4.1, ``spare_3_1_dff1`` for START_LOST). The utilization item counts synthesized cells, so the spares stay out of the
  band, and it reports the density with the spares beside it.
- The scan shift simulation shifts each chain and compares what comes out. No spare
  flop is on a chain, so none is shifted or judged.
- Sign-off's equivalence and RTL comparisons match registers by name. A spare flop
  drives nothing and is in neither reference, so no compared output or register depends
  on it. Both passed on the lane and the top with their spares.
- The four-state reset simulation starts every register unknown. A spare flop is never
  reset (its ``RESET_B`` is tied high and its clock low), so it stays unknown, and it
  reaches no control output that the check judges.
- The lane's clock latency for the top counts the registers on a clock, which leaves
  the spare flops out, since their clock pins are tied.
- Flat timing fails on any register that no clock reaches, but leaves out the clock pins
  of cells named ``spare_`` and reports their count (710 across both levels: 102 at the
  top and 152 in each lane). A register of the design with its clock cut still fails
  the check beside them (``scripts/test_flat_timing.py``).

Pin tables
----------

The pins of both levels are fixed, so that an ECO on metal only finds them where the
chip's and the top's wiring expects them. ``scripts/check_pins.py`` compares every pin of
a placed or routed DEF with the level's committed table (``flow/mc_lane/pins.csv``,
``flow/ickworth_mc/pins.csv``), which ``scripts/pin_freeze.py`` wrote once from release
1.3's placed DEFs. Like the floorplan check it parses the text itself and needs no
layout tool::

   make -f flow/flow.mk lane-pins top-pins                     # routed DEFs
   make -f flow/flow.mk lane-pins top-pins PIN_STAGE=3_place   # placed DEFs

A table has one row for each pin shape: the pin, its direction and use, the layer, the
rectangle about the pin's place, the place and the orientation, in um with three
decimals, which holds the DEF's grid of 1 nm exactly. Its first line says which script
wrote it from which release's placement, and a second one gives the design and its die.
A signal pin has one row and a supply pin one row for each strap.

The check passes when the DEF has the table's design, die and pins and each pin has the
table's direction, use, layer, shape, place and orientation. It prints one FAIL line for
each field that differs, each pin that only one side has, and each supply strap that
only one side has, and exits 1. The placement status is not compared, because release
1.3 wrote its pins PLACED and the flow now writes them FIXED. A file that is missing or
can't be read, a table value off the database grid, or a pin shape that the table can't
hold (a polygon, a via, a second port) fails the check.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - DEF
     - Table
     - Result
   * - release 1.3, lane, placed and routed
     - ``flow/mc_lane/pins.csv``
     - PASS, 473 pins and 484 shapes
   * - release 1.3, top, placed and routed
     - ``flow/ickworth_mc/pins.csv``
     - PASS, 595 pins and 878 shapes
   * - pins-1, lane, placed and routed
     - ``flow/mc_lane/pins.csv``
     - PASS, 473 pins and 484 shapes
   * - pins-1, top, placed
     - ``flow/ickworth_mc/pins.csv``
     - PASS, 595 pins and 878 shapes

The routed top of pins-1 has not been built, so ``top-pins`` on ``final.def`` has not
run (record Pins fixed from release 1.3).

How it was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/pins_bad`` holds a small lane, its table frozen by the script and one DEF
for each fault. ``scripts/test_check_pins.py`` runs them all on every landing, checks that
the good DEF passes PLACED and FIXED, that the committed files are what the generator
and the script write, that a missing DEF and a table edited off the grid fail, and that
the flow's two tables read with 471 and 591 signal pins of one shape each.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Lines
   * - ``moved.def``
     - ``miss_valid`` one track east
     - ``miss_valid: place (9.600, 0.360) in the DEF, (8.640, 0.360) in the table``
   * - ``layer.def``
     - ``fill_data[0]`` on Metal4
     - its layer and its shape
   * - ``shape.def``
     - ``pix_data[0]`` 0.36 um longer
     - its shape
   * - ``renamed.def``
     - ``rst_n`` renamed ``rst_n_sync``
     - ``rst_n: in the table, not in the DEF`` and ``rst_n_sync: in the DEF, not in the
       table``
   * - ``strap.def``
     - the second ``VDD`` strap 10 um further west
     - the strap in the DEF and the strap in the table

Top testbench
-------------

Sign-off runs ``tb/tb.sv`` once for each of the twelve runs in the design file, which is
as many as it allows. Every run first checks the ring registers (reset values, the
read-write registers, unknown registers, frames that pass through and the rejected
starts), then drives its case against the model's expected pictures.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it adds
   * - ``workload``
     - ``workload``
     - 60-cycle read latency, ``FIGURE mb_cycles``, the 540-cycle limit
   * - ``stalls``
     - ``mvpred``
     - memory stalls and source gaps of 30%
   * - ``core_reset``
     - ``small``
     - four core resets in traffic, ABORT, a syntax word in the first cycle after each
   * - ``ring_and_resets``
     - ``small``, then ``single``
     - the ``ring_reset`` run (a ring reset in a picture and one inside a write), then
       the five runs of the next table
   * - ``start_in_reset``
     - ``small``
     - the PLL stopped and restarted, starts held after lock loss and in a core reset,
       START_LOST cleared by a ring reset, the test clock
   * - ``axi_errors``
     - ``two_pictures``
     - read errors in the first picture and write errors in the second
   * - ``two_pictures``
     - ``two_pictures``
     - a start queued behind a running picture, the START_LOST case
   * - ``misses``
     - ``lane_evict``
     - the eviction scenario in all four lanes
   * - ``phases``, ``edges``, ``mvpred``, ``skip_uncoded``
     - of the same name
     -

The START_LOST case stands in two runs, since no run is left for it. In ``two_pictures``
the start of picture 1 waits behind picture 0 while the settings are rewritten and a
second start is written. START_LOST must then be set with CTRL, BUSY and START_PENDING as
before, writing 1 must clear it, a CTRL write with bit 0 clear must not set it, and
picture 1 must still read and write the pictures of its own snapshot. In
``start_in_reset`` the start written during the core reset is lost the same way, because
the start before it is still pending. START_LOST then stays set through the picture and
its DONE, and a ring reset alone clears it. With the frozen ``cfg_regs`` from before the
change both runs fail, at ``STATUS 0015, expected 0115`` and ``STATUS 0014, expected
0110``.

Ring and reset rules
~~~~~~~~~~~~~~~~~~~~

Five runs check the status, framing and reset rules at the ports. For want of runs they
stand in sign-off inside ``ring_and_resets``, and each also runs alone as ``+test=NAME``
on the case ``single``. ``+part=NAME`` runs one part of a run.

.. list-table::
   :header-rows: 1

   * - Run
     - Parts and stimulus
     - What must hold
   * - ``status_poll``
     - STATUS read back to back, one read every two ring cycles, through the end of a
       picture (``end``) and through core resets at its first read burst, its first write
       response and its twelfth (``reset``)
     - from the start on, every read shows START_PENDING or BUSY until the first read
       with DONE, or with ABORT after a reset
   * - ``ring_framing``
     - four frames back to back from an idle ring: node 3's write and its data, then node
       3's read header and its data (``a``), the same after a response frame (``b``),
       node 3's write of register 2 whose data looks like our own read header (``c``),
       and our own read of REF_BASE right after node 3's write (``d``)
     - every frame of another transaction leaves unchanged, our read is answered, and no
       register changes
   * - ``late_reset``
     - ``core_rst_n`` falls 3.4 to 11.5 ns after the edge that takes the picture's last
       write response, in ten steps (``a``), or 2 to 24 core cycles after it with the
       last or the fifth response SLVERR or DECERR (``b``)
     - STATUS shows DONE, with AXI_ERR in ``b``, during the reset and after it, and
       never ABORT
   * - ``joint_reset_pll``
     - both resets rise together 10 ns after a ring edge and a write comes in ring
       cycles 3 and 4: PLL_DIV 0x6C44 (``a``), or PLL_CTRL 1 after the dividers were
       set to 0x6C44 by the integration notes' sequence (``b``)
     - in ``a`` PLL_DIV reads 0x6C44 and ``clk_out`` runs at 66.8 MHz, in ``b`` the
       dividers are back at 0x4C44 before EN rises and ``clk_out`` runs at 133.65 MHz
   * - ``lock_dropout``
     - LOCK low for one reference period, falling 0.9 to 2.4 ns after a ring edge and
       rising before the next, with the core idle (``idle``) or in a picture
       (``running``)
     - the core stays in reset with LOCK_LOST set, and ABORT for the picture, until
       ``core_rst_n`` is pulsed, and then runs the start written meanwhile

The PLL model makes the dropout when the bench asks through the model's package
``mc_pll_control``, and it fails any run in which its divider pins move while EN is 1 or
in the same instant as EN changes, so the bench reads nothing inside the design. The
port handshake checks pause through a dropout and a joint reset, since the sources and
the memory model reset with ``core_rst_n`` alone, and resume through a core reset.

On release 1.5's RTL each of the five fails on the rule it checks:

- ``status_poll``: ``STATUS reads 0005, 0005, 0005, 0004, BUSY fell with neither DONE
  nor ABORT set``, at the end of the picture and at the first core reset.
- ``ring_framing``: in ``a``, ``b`` and ``d`` node 3's data frame 5801 leaves as 5c01, in
  ``c`` 5002 leaves as 5402.
- ``late_reset``: STATUS 0084 at all ten delays of ``a``, and 0006 without AXI_ERR at 2 to
  10 cycles in ``b``.
- ``joint_reset_pll``: ``PLL_DIV reads 4c44`` in ``a``, and in ``b`` the model's
  ``dividers moved from 6c44 to 4c44 in the same instant as EN went to 1``.
- ``lock_dropout``: STATUS 0014 (``idle``) and 0084 (``running``), without LOCK_LOST.

Paced workload and power
------------------------

Sign-off's power check at both levels reads a paced workload, which stands outside the
twelve bench runs of each level because sign-off allows no more. ``make bench-paced``
runs both on the RTL in the simulator, and CI runs it. A run passes only with exit 0 and
``BENCH PASS`` as its last line (``scripts/bench_run.py``, whose tests show a crash after
the pass line and a missing pass line failing).

.. list-table::
   :header-rows: 1

   * - Level
     - Plusargs
     - What it adds
   * - top
     - ``+test=workload +mb_pace=540``
     - The syntax source offers the header of macroblock n no earlier than n x 540 cycles
       after macroblock 0's, and nothing before the start is written. An assertion on
       the syntax port counts the headers taken and fails one offered early. Every check
       of the workload run applies, the 540-cycle limit included, and the run prints
       ``FIGURE paced_mb_cycles`` in place of ``FIGURE mb_cycles``.
   * - lane
     - ``+test=workload +case=lane_workload_paced``
     - The 240 macroblocks of the workload as lane 0 takes them, at 540 cycles a
       macroblock (``make cases`` writes the case from the model).

Both workload runs, paced or not, print the power window as ``FIGURE traffic_start_ns``
and ``FIGURE traffic_end_ns``: from the first syntax word taken to the last write
response at the top, and from the first block descriptor taken to the last pixel word
taken in the lane. The power check's ``from_ns`` and ``to_ns`` name them, so power-on,
the ring register checks and the picture's programming (22.9 us at the top) are left out.
Up to release 1.4.1 the power check had no window and took the whole throughput run,
which at the top spent 6% of its 397.4 us before the first syntax word.

The paced runs take about 130,000 cycles (970 us), 2.5 times the top's throughput run
and 7 times the lane's. On the RTL each takes about a second in the simulator. In
sign-off's power check the netlist run took 79 s at the top and 123 s in the lane,
against 68 s and 101 s for the throughput runs.

The pacing check was seen to fail on two scratch copies of the bench: one releasing
each macroblock a cycle early (``macroblock 1 offered 539 cycles after macroblock 0,
under 1 x 540``) and one with the pacing taken out (``macroblock 1 offered 7 cycles after
macroblock 0``). Without ``+mb_pace`` every run prints what it printed in release 1.4.1,
apart from the two window figures in the workload runs, in the simulator and in
sign-off's Verilator runs, which were compared line by line for all 24 runs.

The paced run passes the 540-cycle limit with 201 cycles to spare (129,399 cycles
against 129,600), because the last macroblock drains for about 340 cycles after its
header, so a pace of 541 would fail it. The paced task repeats the workload task's span
and limit, since the bench changed by additions alone, and the two must be kept in step.
The paced runs are not part of sign-off's gate-level, coverage or mutant checks.

``make power-breakdown`` runs the power check at both levels on both workloads
(``-D workload="+test=workload"`` for throughput), runs the top bench on both workloads
with ``tests/activity/activity_probe.sv`` beside it as a second top, and writes the
record "Power breakdown" with ``scripts/power_breakdown.py``. The probe counts, over the
same window, each lane's cycles with a block in flight (from its descriptor taken to its
sixteenth output word taken) and quiet (none in flight and no transfer or request at a
lane port), each SRAM port's cycles with a read, a write or the enable high, and each
clock gate's enabled cycles. The script sums sign-off's per-instance power by unit.
Registers, macros and cells whose names carry a unit go to it, a gate that synthesis
inferred (``clockgate$_N``) goes with the registers behind it, and other logic follows
the registers that its output reaches, split evenly between their units, or those that
drive it where it reaches only ports and lanes. It follows the clock tree from each
clock gate to its registers, down to the next gate, and counts the flow's copies
(``_copyK``) with their gate.

A gate's open share comes from sign-off's own activity of the paced run
(``activity/activity.tcl`` of the power check): its ``GCLK`` toggles twice in each cycle
that it is open, as the level's clock (``clk`` in the lane, ``u_pll.CLKOUT`` at the top)
does in every cycle. The record gives it by kind of gate (the idle gate at the lane's
clock root, the slot gate, inferred and RTL gates) with the mean, median and range, and
the inferred gates by unit. The idle gate's share is the share of cycles in which the
lane's clock runs.

The paced run is compared, by class and by unit at both levels and for the subsystem
(the top and four lanes), with release 1.4.2's tables in ``runs/power_1_4_2.csv``.
``make power-baseline BASELINE_BUILD=...`` wrote that file from the release's own build,
held to its DEFs' SHA-256, and the record that it writes beside it repeats the release's
figures exactly. The file's first line names the generator, the commit and the DEFs.
The DEF SHA-256 that ``make power-breakdown`` holds the layouts to are the Makefile's
``POWER_LANE_DEF_SHA256`` and ``POWER_TOP_DEF_SHA256``, those of the release run of the
last tag, and the target fails on any other layout.

The script fails on a missing file, an unparsed line, a unit outside its list, a probe
log without its window, a gate cell without ``GCLK`` activity, a baseline without its
generator line or without a row that the record has, and an unset SHA-256. Its tests show
each on the small case in ``tests/cases/power_small``, and each of the last four checks,
taken out, makes its test fail.

Idle lane gate
--------------

The idle gate (specification, Power, candidate 2) stops ``lane_clk`` while the lane holds
no work and no valid is offered. We test it on the RTL in the simulator with
``make idle-bench`` and ``make idle-bad``, and CI runs both after the paced runs.
``scripts/idle_bench.py`` runs one bench run and passes it only with exit 0, ``BENCH PASS``
as the last line and no failed bound check.

Bound checks
~~~~~~~~~~~~

``tests/idle/idle_gate_checks.sv`` binds its checks to every ``mc_lane``, so any bench
that lists the file after the RTL gets them. An edge counts as open when ``lane_clk``
rises with it. The work that a lane holds is counted at its ports: a block from its
descriptor to its sixteenth word, a residual row until the last word of its coded block,
a fill line from beat 0 to its credit, a miss until both of its lines are written, and a
miss or output word that waits.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``write_slot``
     - After edge k, ``u_fill_write.write_slot`` is k mod 2, whether the gate was open
       or not.
   * - ``transfer``
     - A descriptor, residual row or fill beat transferred at edge k finds the gate open
       at edge k, so the lane takes it.
   * - ``wake``
     - The gate is also open at edge k + 1.
   * - ``held_work``
     - The gate is open at every edge while the ports show work held.
   * - ``idle_outputs``
     - While the gate is closed, ``blk_ready`` and ``rsd_ready`` are high and
       ``fill_credit``, ``miss_valid`` and ``pix_valid`` are low.

A failure prints ``IDLE CHECK FAIL`` with the check's name, the lane instance and the
edge, and raises an error. The module also prints the first closed stretch of each
length, which tells a run that never closed the gate from one that did.

Testbench
~~~~~~~~~

``tests/idle/idle_lane_tb.sv`` feeds two lanes the same inputs: ``dut`` as built, and
``reference``, whose gate enable is forced high so that its clock runs at every edge.
Before every edge it compares every output of the two, data included, because a closed
gate must leave the outputs as the running clock would. It also checks each output word
against ``tb/lane_ref.sv`` or the case's expected words, each credit against the
interface's fill timing, and ``blk_ready`` and ``rsd_ready`` high from the first edge
after reset whenever the lane holds nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``reset_idle``
     - The power-on reset and six resets in idle stretches with the gate closed, released
       with no valid for 3, 4, 5, 8, 13, 0 and 1 edges and then a descriptor. A last reset
       falls with blocks, rows and fills in the lane and is followed by three idle edges
       and a coded descriptor.
   * - ``one_block``
     - Sixteen single uncoded descriptors into an idle lane with nothing after them, at
       both parities of the descriptor's edge. Each first word must come at the time of
       the interface's First output word table: cold for the four windows in one line,
       and with every line filled (the same block sent once before) for the others.
   * - ``stretches``
     - 64 groups of one to three blocks, each after an idle stretch of 0 to 15 edges, with
       fills 2 to 40 cycles after their miss and, in every third group, the last word of
       a block held back for 1 to 9 cycles. The run must close the gate for stretches of
       an odd and an even length.
   * - ``paced``
     - The first 40 macroblocks of ``lane_workload_paced`` as lane 0 takes them, one every
       540 cycles, with fills at the case's read latency.

``make idle-bench`` also runs the lane testbench's twelve runs and its paced run with the
checks bound.

Defined with ``PORTS_ONLY``, the testbench holds one lane and no reference, and the bound
checks are left out, because sign-off's mutants flatten the lane and keep only its ports.
The port checks still see each broken copy below. Sign-off counts this form as an extra
bench of the lane for coverage and mutants. We ran ``signoff run signoff/mc_lane.toml
--only design,bench,coverage,mutants -j 4`` on the gated RTL without it and with it:

.. list-table::
   :header-rows: 1

   * - Benches
     - Lines
     - Branches
     - Mutants (all)
     - Mutants (control)
   * - lane testbench (release 1.4.2, before the gate)
     - 100%
     - 100%
     - 86.7%
     - not recorded here
   * - lane testbench, gated RTL
     - 100%
     - 100%
     - 86.7% (26 of 30)
     - 80.0% (16 of 20)
   * - with the idle gate's testbench
     - 100%
     - 100%
     - 86.7% (26 of 30)
     - 80.0% (16 of 20)

One mutant fell in the idle gate (``|unit_busy`` inverted) and one in a busy term
(``blk_queue``'s ``busy_next`` stuck at 0), and the lane testbench caught both. The eight
survivors are the same in both runs, none in the idle gate: seven registers that lose
their reset and ``read_walk``'s ``go`` inverted in the logic of ``issued_fy``. The idle
gate's four runs take about 0.3 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``reset_idle``
     - PASS
     - 19 blocks, 75 misses, 8 resets; closed stretches of 1 to 12 edges
   * - ``one_block``
     - PASS
     - first word timed on 16 blocks; closed stretches of 8 to 12 edges
   * - ``stretches``
     - PASS
     - 126 blocks, 543 misses; closed stretches of every length from 1 to 14 edges
   * - ``paced``
     - PASS
     - 60 blocks in 21,511 cycles; closed stretches of 37 to 185 edges
   * - lane testbench, 13 runs
     - PASS
     - the paced run closes the gate in stretches of up to 184 edges; ``phases``,
       ``model`` and the throughput workload never close it

The testbench also builds and runs in Verilator 5.046, where every run passes. There the
power-on reset must fall after time 0, with the test starting a step later. With the
reset low from time 0, or with a wait on ``rst_n`` begun in the step where it fell,
Verilator skipped the reset of the registers on ``diff_filter``'s gated shift clock
(``cur_index`` stayed 0, not 4). The reference lane's ``pix_data`` then changed in idle
cycles while the gated lane's held, and the comparison failed at edge 4. The lane
testbench holds its reset low from time 0, so its Verilator runs start those registers
at 0, which its checks do not see.

How they were seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make idle-bad`` applies each patch in ``tests/cases/idle_gate_bad/`` to a copy of
``rtl/`` in ``build/idle/bad/`` and passes only if the run fails on the named check and
on the comparison. It then runs the ``PORTS_ONLY`` form on each copy, which must fail
too: on ``blk_ready`` low in an empty lane (``busy`` reset to 0), on a block that never
gives a word (the enable without ``blk_valid``, and ``busy`` from the present state), on a
wrong output word (no pixel term) and on a credit a cycle late (``write_slot`` on
``lane_clk``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Run
     - First failure
   * - ``busy_reset_low.patch``
     - ``busy`` resets to 0
     - ``reset_idle``
     - ``idle_outputs`` at edge 1 (``blk_ready`` and ``rsd_ready`` 0), then the lanes
       differ before edge 2
   * - ``enable_without_blk_valid.patch``
     - the enable leaves out ``blk_valid``
     - ``one_block``
     - ``transfer`` at the first descriptor's edge, then ``wake`` and ``held_work``; the
       reference sends a miss that the gated lane never does
   * - ``busy_present_state.patch``
     - ``busy`` takes the units' present state (a register behind the next-state terms)
     - ``one_block``
     - ``wake`` at the edge after the first descriptor, then ``held_work``
   * - ``busy_without_pix.patch``
     - ``busy`` leaves out the pixel output's term
     - ``stretches``
     - ``held_work`` and ``idle_outputs`` while a block's last word waits for
       ``pix_ready``, then a changed output word
   * - ``write_slot_on_lane_clk.patch``
     - ``write_slot`` clocked by ``lane_clk``
     - ``stretches``
     - ``write_slot`` after the first odd closed stretch, then a credit a cycle away
       from the reference's

Four-state reset simulation
---------------------------

``tests/fourstate/fourstate_tb.sv`` simulates the whole top in four states from power-up,
with every register unknown, and checks that no control output is unknown once the resets
are asserted. Every input stays idle, so the bench needs no memory model and no case data.
``scripts/fourstate.py`` writes the file list into ``build/fourstate/`` and runs the
simulator that the make targets name.

.. code-block:: sh

   make fourstate            # RTL
   make fourstate-netlist    # build/ickworth_mc/synth/synth.v and build/mc_lane/synth/synth.v

Both runs use the PLL's simulation model in place of its stub and the kit's SRAM models
with ``FUNCTIONAL`` defined. In the RTL run the two kit cells behind the clock gate and
clock mux wrappers (``sg13g2_slgcp_1``, ``sg13g2_mux2_2``) are behavioural models in
``tests/fourstate/``. They keep the kit's handling of unknowns: an unknown select gives X
where the mux inputs differ, and an unknown clock makes the gate's latch unknown unless it
already holds its input. The netlist run takes every cell from the kit's own Verilog
library, without timing checks. The script passes only when the simulator exits 0 and the
bench has printed ``FOURSTATE PASS``. A missing kit file, netlist or simulator, a patch
that does not apply, or a time-out fails the run.

Stimulus
~~~~~~~~

- ``ref_clk`` (37.037 ns) and ``ring_clk`` (40 ns) run from the start. ``test_mode`` and
  ``scan_en`` are 0.
- Both resets are unknown until 1 ns, then low together for 40 to 60 ring cycles, and
  released together at a point that the seed picks.
- Valid inputs are 0. Data inputs, ``scan_in`` and the AXI ready inputs are unknown for the
  whole run, because an idle slave may hold its ready at either level.
- After the release the bench waits for the PLL's LOCK and then for the synchronized core
  reset (the lanes' ``rst_n``) to rise. It keeps the inputs idle for 600 core cycles and
  finally reads STATUS over the ring.

Rules
~~~~~

Core outputs are sampled at every falling edge of ``ref_clk`` until the core leaves reset,
and at every falling edge of ``clk_out`` once the PLL runs. Ring outputs are sampled at every
falling edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - When
     - Rule
   * - from the resets' fall to the end
     - ``syn_ready``, ``res_ready``, ``axr_arvalid``, ``axr_rready``, ``axw_awvalid``,
       ``axw_wvalid``, ``axw_wlast``, ``axw_bready``, ``ring_out_valid`` and ``clk_out``
       are 0 or 1, and ``scan_out`` is 0.
   * - from the resets' fall to the end
     - A channel's data (the AR fields, the AW fields, ``axw_wdata`` with ``axw_wstrb``,
       ``ring_out_data``) hold unknown bits only while its valid is 0.
   * - from the resets' fall to the end
     - ``ring_out_valid`` is 1 exactly one ring cycle after a frame arrives.
   * - reset pins low, or the core still held in reset waiting for lock
     - ``syn_ready``, ``res_ready``, ``axr_rready``, ``axw_bready``, ``axr_arvalid``,
       ``axw_awvalid`` and ``axw_wvalid`` are 0.
   * - core out of reset, no picture started
     - ``syn_ready``, ``res_ready``, ``axr_arvalid``, ``axw_awvalid`` and ``axw_wvalid``
       are 0.
   * - after the release
     - LOCK rises within 400 reference cycles, the core leaves reset within 32 core cycles
       after it, and STATUS reads LOCK set with BUSY and LOCK_LOST clear.

The bench prints each fault at its first sighting in each phase, counts the rest, and
lists the count for each phase and output at the end.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - RTL, seed 1
     - PASS
     - 1,067 core and 229 ring samples. LOCK at 4,426 ns, core out of reset 5 core cycles
       later, ``clk_out`` period 7.4824 ns.
   * - RTL, seeds 2 to 8
     - PASS
     - 1,073 to 1,083 core samples each
   * - synthesized top and lane netlists, seeds 1, 2, 3 and 7
     - PASS
     - the same sample counts as the RTL run of each seed

No control output was unknown after reset in the RTL or in the netlists. The netlists were
synthesized before scan insertion. Once the chains are stitched ``scan_out`` comes from
scan flops, and its rule becomes "0 or 1".

How it was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/fourstate_bad/axw_wvalid_no_reset.patch`` removes the reset of ``axw_wvalid`` in
``axi_wr``. ``make fourstate-bad`` applies it to a copy of ``rtl/`` in
``build/fourstate/bad/`` and runs the bench on the copy. ``scripts/test_fourstate.py`` runs
``make fourstate`` and ``make fourstate-bad`` on every landing. It asserts that the RTL
passes and that the patched copy fails on ``axw_wvalid`` alone, in each of the three phases.

.. list-table::
   :header-rows: 1

   * - Input
     - Fault
     - Result
   * - ``axw_wvalid_no_reset.patch``
     - ``axw_wvalid`` has no reset
     - FAIL, ``axw_wvalid is x`` from the first sample in reset (37.0 ns), while waiting for
       lock and after the release, 1,067 faults

The register keeps its value while ``axw_wready`` is unknown and no beat is pushed, so it
stays unknown for the whole run. In a single run that is not kept, the same fault put into
the synthesized netlist (the flop's ``RESET_B`` tied high) failed in the same way.

Flat timing
-----------

Sign-off times each level on its own, and the top sees the lanes only through their
timing views. ``scripts/flat_timing.py`` times the whole subsystem flat: it reads the
final netlists of both levels, links the top, and reads the top's parasitics and the
lane's parasitics under each of ``u_lane0`` to ``u_lane3``. Every path across a lane
edge is then timed through the lane's own cells and wires. It runs one session for each
mode (``func``, ``shift``) and corner (slow, fast), because with several corners loaded
a generated clock's latency would mix them.

.. code-block:: sh

   make flat-timing    # build/own_checks/flat_timing/MODE/CORNER/

The inputs are the folders of the two levels' whole sign-off runs,
``build/signoff/ickworth_mc`` and ``build/signoff/mc_lane``: ``layout/final.v`` and
``parasitics/CORNER.spef`` of each. The constraints are the top's own SDC, read as sign-off
reads it (tree built, clocks propagated, on-chip variation, recovery and removal checks).
The Tcl session is ``scripts/flat_timing.tcl``, and the timer is the one that the make
include names. Each SPEF is read once, ahead of the SDC, because OpenSTA adds a second
read of a file under ``-path`` to the first and so doubles every lane net's load.

.. list-table::
   :header-rows: 1

   * - Item, for each mode and corner
     - Rule
   * - ``design``
     - The session links the top with every lane instance, and each instance holds cells.
   * - ``setup``, ``hold``
     - Worst slack at least 0 and no failing endpoint. The figure also gives the worst
       slack of the paths that cross a lane edge.
   * - ``parasitics``
     - Every net that has a load has parasitics.
   * - ``constrained``
     - ``check_setup`` lists no unclocked register, no register with two clocks and no
       unconstrained endpoint. A clock's source port and an input that drives nothing
       are not endpoints.

A missing netlist, SPEF, SDC or Liberty file stops the run with ``not available yet:
FILE``. A SPEF whose divider is not ``/``, a block module that the top does not
instantiate, a session that exits with an error or runs past an hour, and a summary
that stops early or lacks a figure each fail.

Clock tree across both levels
-----------------------------

``scripts/clock_check.py`` measures ``core_clk`` from ``u_pll/CLKOUT`` to every flop and
SRAM clock pin of both levels, in the same flat session in ``func`` mode at the slow and
fast corners. A cell that passes the clock on (clock gate, clock mux) is no sink, and the
SRAMs' tied BIST clock pins carry no clock.

.. code-block:: sh

   make clock-check    # build/own_checks/clock_check/func/CORNER/sinks.tsv

.. list-table::
   :header-rows: 1

   * - Item, for each corner
     - Rule
   * - ``source``
     - ``core_clk`` is defined on ``u_pll/CLKOUT`` alone.
   * - ``sinks``
     - The top and every lane instance hold sinks, and every clock pin of every macro
       gets ``core_clk``.
   * - ``insertion``
     - The latest late arrival at any sink is at most 5.1 ns.
   * - ``skew``
     - The sinks' arrivals, each taken midway between early and late, spread by at most
       0.7 ns.
   * - ``clk_out``
     - The arrival at ``clk_out`` is within 300 ps of the mean arrival at the port
       registers, both midway between early and late.

Insertion takes the late arrival, with the SDC's 5% derate, because it bounds the tree.
Skew and the ``clk_out`` offset take the midway arrival, as sign-off does for its mean
clock arrival, so the derate does not count twice. The port registers are the first
registers fed by the ``syn_``, ``res_``, ``axr_`` and ``axw_`` inputs and the last
registers before those outputs, because ``clk_out`` serves the blocks that drive these
ports. The notes give each level's sink range and each lane's clock pin arrival, for the
split between the top's tree and the lane's.

PLL supply and keep-out
-----------------------

``scripts/vdda_ir.py`` reads the top's routed DEF, the kit's technology LEF and the PLL's
abstract, and checks the analog pair and the keep-out in the routed geometry. It parses
the DEF itself, one statement at a time, so it needs no layout tool.

.. code-block:: sh

   make vdda-ir        # build/ickworth_mc/final.def

.. list-table::
   :header-rows: 1

   * - Item (key)
     - Rule
   * - analog nets (``analog_nets``)
     - ``VDDA`` and ``VSSA`` are special nets of their use (POWER, GROUND), each joined
       to its own top-level pin and the PLL pin of its name and to nothing else.
   * - analog pair apart (``analog_apart``)
     - Their shapes lie only on TopMetal2, with no via, and no shape or pin of another net
       on TopMetal2 touches them.
   * - keep-out supply wires (``keepout_grid``)
     - Inside the PLL and its 30 um ring, on any routing layer, the only supply shapes
       are ``VDDA`` and ``VSSA`` on TopMetal2.
   * - keep-out signal wires (``keepout_wires``)
     - Inside the PLL and its ring, below TopMetal2, only nets that join a PLL pin are
       routed, on their pins' layers and within the pin access (from the ring's west edge
       to the pins, over their span and 4 um beyond it).
   * - drop on VDDA, VSSA (``drop_VDDA``, ``drop_VSSA``)
     - The static drop at 8 mA is at most 2% of 1.2 V (24 mV) on each net.

The drop is solved on the net's own TopMetal2 metal, cut into square cells of 0.5 um, with
the technology LEF's sheet resistance (0.0145 ohm a square). The cells under the top-level
pin are held at the supply, and the PLL's 8 mA is drawn evenly over the metal inside the
PLL's pin. The worst cell of the pin is reported. A DEF without signal routing can't pass
``keepout_wires``.

IR drop split
-------------

The drops of the two levels add, so the lane holds 1% and the top 2% of each digital
rail, and the sum stays within 3%. ``scripts/ir_split.py`` reads the items
``drop/VDD`` and ``drop/VSS`` of the check ``ir`` in each level's ``report.json``. The
top's figure is the drop at the lanes' supply pins, since sign-off counts a lane as a
macro there, and the lane's is the drop below its pins.

.. code-block:: sh

   make ir-split       # build/signoff/LEVEL/report.json

A report that is missing, not JSON, of another level, without the check ``ir`` or
without either rail's item fails the items it feeds, and so do the totals.

Lane budgets at the top
-----------------------

The lane is signed off against its own constraints, in which every data port has an
input or output delay counted from the lane's mean register clock arrival. These delays
are the lane's budgets. They stand in ``constraints/mc_lane_budgets.tcl``, one entry per
interface, which ``constraints/mc_lane.sdc`` sources, and ``scripts/lane_budget.py``
holds the routed top to the same numbers at every pin of ``u_lane0`` to ``u_lane3``.

.. code-block:: sh

   make lane-budget    # build/own_checks/lane_budget/report.txt

The script runs ``flow/lane_budget.tcl`` in sign-off's timer, one session for each of
``func`` and ``shift`` at the slow and fast corners. Each session reads the top's final
extraction (``layout*.lef``, ``layout.def`` and ``CORNER.spef`` in
``build/ickworth_mc/reports/final``), the cells, SRAMs, PLL and lane views of its corner
and the top's own constraints, with the tree built and clocks propagated. The lane's
mean clock latency from ``clk`` to its registers comes from ``mc_lane_slow.latency`` and
``mc_lane_fast.latency`` beside the lane's views. ``flow/lane_latency.tcl`` writes each
of them on the routed lane in a session of its own, with the mean of the late arrivals
and the mean of the early ones.

Arithmetic
~~~~~~~~~~

The mean register clock ``M`` of a lane copy is the arrival at its ``clk`` pin plus the
lane's mean latency, both late for the max figures and both early for the min figures.
For an input the figures are the latest and the earliest data arrival at the pin less
``M``.

For an output the figure is the output delay ``D``, counted from ``M``, that the top's
required times at the pin amount to. Under an output delay ``D`` the lane's data must
leave by ``M + T - u_setup - D`` and must not leave before ``M + u_hold - D``. Setting
these equal to the top's required times ``R`` gives

.. code-block:: text

   D max = M + T - u_setup - R max
   D min = M + u_hold - R min

``T`` is the period of the clock at the lanes' ``clk`` pins (``core_clk`` in ``func``,
``ref_clk`` in ``shift``) and ``u`` its uncertainty. ``R`` is the arrival plus the slack
for max and the arrival less the slack for min, at the worse edge. The top's own
uncertainty, setup time and clock arrival at the capturing register are all inside
``R``, so ``D`` is the whole delay outside the lane.

.. list-table::
   :header-rows: 1

   * - Item (pending key)
     - Fails when
   * - interface, direction, mode and corner (``blk/input/func/slow``)
     - a max figure is over its max budget or a min figure under its min budget
   * - ``budgets``
     - a lane pin has no budget or two, or a budget matches no pin
   * - ``pins/MODE/CORNER``
     - a pin of the lane's abstract (``clk`` and supplies aside) on a lane of the DEF
       has no figure, a figure names no such pin or the wrong direction, or a pin takes
       data of a clock other than its lane's
   * - ``run/MODE/CORNER``
     - the session exits with an error, runs past an hour, or writes a figure file that
       holds a line the script does not know or stops before ``end``

A pin that no path reaches in a mode is listed as unconstrained, never as 0, and the
report notes the pins that no session times. A missing layout, SPEF, SDC, Liberty,
latency or abstract file stops the run with ``not available yet: FILE``. A known miss
can stand in ``signoff/pending`` as ``lane_budget.KEY`` with its reason.

The report has one table per interface, with the worst max and min figure of each
direction, mode and corner, its budget, margin and pin, the number of pins over budget,
and the five worst pins of the interface.

Results
~~~~~~~

On release 1.0's routed lane and top, with 4.5 ns on every lane bus and 3.0 ns on
``rst_n``, the check failed 13 items, all at the slow corner: 72 ``blk_data`` and 11 fill
inputs up to 5.320 ns (``u_lane0/blk_data[114]``), and ``blk_ready``, ``rsd_ready``,
``miss_valid`` and ``scan_out`` outputs up to 5.758 ns (``u_lane1/blk_ready``). They met
timing only because the lane's side of these paths was shorter than its share.

On release 1.1, with the budgets of the specification (Lane budgets) and the top's flow
closed against them, every item passed (record Release 1.1), with least margins of
0.319 ns on a maximum and 0.132 ns on a minimum. On release 1.2, whose lane has its
caches at the side edges and 0.39 ns more clock latency, every item passed again, with
least margins of 0.092 and 0.164 ns (record Release 1.2). On release 1.3, the outline
derived again for the side plan, every item passes (record Release 1.3). Each session
takes 16 to 22 s. The least margins, func at the slow corner for the max and at the
fast corner for the min:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget max (ns)
     - Worst max (ns)
     - Least min (ns)
   * - ``pix`` handshake
     - 4.8 in, 4.9 out
     - 4.404 (``u_lane3/pix_ready``)
     - 0.281 (``u_lane2/pix_ready``)
   * - ``fill_credit``
     - 3.6
     - 3.198 (``u_lane3/fill_credit[0]``)
     - 0.383
   * - ``rsd`` handshake
     - 3.1 in, 6.0 out
     - 5.582 (``u_lane3/rsd_ready``)
     - 0.195 (``u_lane2/rsd_valid``)
   * - ``fill_data``
     - 5.8
     - 5.356 (``u_lane3/fill_data[115]``)
     - 0.138 (``u_lane0/fill_data[0]``)
   * - ``miss_data``
     - 4.1
     - 3.638 (``u_lane0/miss_data[18]``)
     - 0.367
   * - ``rst_n``
     - 3.8
     - 3.336 (``u_lane3/rst_n``)
     - 1.028
   * - ``blk_data``
     - 5.8
     - 5.201 (``u_lane0/blk_data[158]``)
     - 0.160 (``u_lane3/blk_data[146]``)

In ``shift`` the figures are within 0.01 ns of these. ``scan_en`` is held constant by case
analysis in both sign-off modes, so no session times its pins, and the report lists them
as unconstrained.

How it was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/test_lane_budget.py`` runs the comparison on every landing, without a timer, on
``tests/cases/lane_budget/figures_func_slow.txt``. That file is written by hand in the
session's form, one lane and one pin of each port group, all within the lane's budgets.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - the lane's own budgets
     - PASS, ``scan_en`` listed as unconstrained
   * - ``tight_budgets.tcl``, block inputs held to 4.0 ns
     - ``blk/input/func/slow`` FAIL, 4.348 ns at ``u_lane1/blk_data[0]``, margin -0.348 ns
   * - a min figure of -0.020 ns on ``pix_data[0]``
     - ``pix/output/func/slow`` FAIL
   * - a figure with a comma, a pin left out, no ``end``
     - ``run/func/slow`` or ``pins/func/slow`` FAIL
   * - a pin that also takes data of ``ring_clk``
     - ``pins/func/slow`` FAIL
   * - the ``rst_n`` entry left out of the table
     - ``budgets`` FAIL, ``input rst_n has no budget``

The tests also run the script with a stand-in timer that writes the case's figures, one
that exits with an error, and without a SPEF, and check the pending rows.

Results of the own checks
-------------------------

``make own-checks`` runs flat timing, the clock check, the PLL supply check, the IR split
and the lane budget check, and fails if any fails. A known miss can stand in
``signoff/pending`` as ``SCRIPT.ITEM`` (``flat_timing.setup/func/slow_1p08V_125C``,
``vdda_ir.drop_VDDA``) with its reason, as for the floorplan check. Before either level
was routed, every target stopped at ``not available yet``, and we ran each of the first
four scripts on what existed:

.. list-table::
   :header-rows: 1

   * - Script and input
     - Result
   * - ``vdda_ir.py`` on the placed top (``build/ickworth_mc/3_place.def``)
     - 0.351 mV (0.029%) on each of ``VDDA`` and ``VSSA``, pair apart, keep-out free of
       supply wires. ``keepout_wires`` FAIL, since the DEF holds no routing.
   * - OpenROAD's ``analyze_power_grid`` on the same DEF, 9.6 mW at ``u_pll``
     - 0.348 mV on each net, within 1% of the script's figure
   * - ``flat_timing.py`` on the top after its clock tree, with wires estimated from the
       placement, and the routed lane's sign-off run
     - 136,374 cells, four lanes, 5 to 7 s a session. ``func`` meets setup and hold at
       both corners (setup 0.039 ns slow, hold 0.073 ns fast). ``shift`` fails hold by up
       to 1.464 ns (slow) at 97 endpoints, the ring's picture settings into
       ``u_pic_ctrl``, where both trees run on ``ref_clk``. ``parasitics`` fails, since
       the estimate leaves out the top's 904 tie-cell nets.
   * - ``clock_check.py`` on the same
     - 23,308 sinks, 13 of them on the 11 SRAMs. Insertion 3.398 ns, skew 0.402 ns and
       ``clk_out`` +0.009 ns at the slow corner (1.470, 0.160 and -0.003 ns fast). Each
       lane's sinks lie 1.51 to 1.90 ns behind its clock pin (slow).

These runs show that the scripts read full-size data. Their figures are not sign-off
figures, since the top's wires are estimated and its fast corner reuses the slow
estimate. ``make signoff`` runs all five on the routed levels after their whole sign-off
runs, and in the release run of release 1.4.1 from a clean checkout (record Release
1.4.1) each of them passed: flat timing in both modes at both corners (worst setup
0.029 ns, worst hold 0.052 ns, the spare flops' 710 tied clock pins left out),
insertion 2.939 ns, skew 0.360 ns, ``clk_out`` within 0.022 ns, 0.029% on ``VDDA``, a
drop of 0.758% on ``VDD`` and 0.738% on ``VSS`` summed over both levels, and every lane
pin within its budget (least margins 0.289 and 0.127 ns).

How they were seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each script has a test file beside it (``scripts/test_flat_timing.py``,
``test_clock_check.py``, ``test_vdda_ir.py``, ``test_ir_split.py``) that runs on every
landing. The cases are written by the generator in their folder. The DEF and report cases
are kept there, and the tests check that they are what the generator writes. The flat
timing and clock cases, a top of a few cells with one block instance in the shape of two
sign-off runs, are written into a temporary folder at each test, so that no netlist or
SPEF is kept. Under make the tests take the project's timer, and alone they take OpenSTA.
Both gave the same slacks within 1 ps.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Result
   * - ``flat_timing_bad/block_late_clock``
     - twelve weak buffers in the block's clock path
     - hold FAIL at both corners, ``-5.349 ns`` (slow) across the block's edge, while each
       level meets its own budgets
   * - ``clock_check_bad/top_forwarded_from_root``
     - ``clk_out`` driven from ``u_pll/CLKOUT``, ahead of the tree
     - ``clk_out`` FAIL at the slow corner, ``-0.433 ns from the mean of 2 port registers``
   * - ``flat_timing_bad/block_late_clock`` (clock check)
     - as above
     - skew FAIL, 5.342 ns (slow) and 2.090 ns (fast), and insertion FAIL, 6.159 ns (slow)
   * - ``vdda_ir_bad/analog_joined.def``
     - a VDD strap on TopMetal2 runs into the keep-out and onto ``VDDA``
     - analog pair apart and keep-out supply wires FAIL, ``VDDA touches VDD on TopMetal2``
   * - ``vdda_ir_bad/keepout_wire.def``
     - a bus crosses the keep-out on Metal4
     - keep-out signal wires FAIL, ``1 other net inside: data_bus on Metal4``
   * - ``vdda_ir_bad/vdda_meander.def``
     - ``VDDA`` 1 um wide, about 500 squares
     - drop on VDDA FAIL, 57.967 mV (4.831%)
   * - ``vdda_ir_bad/truncated.def``
     - file cut inside ``SPECIALNETS``
     - every item FAIL, ``file ends before END DESIGN``
   * - ``ir_split_bad/lane_over.json``
     - the lane drops 1.21% on VDD
     - ``mc_lane/VDD`` FAIL
   * - ``ir_split_bad/top_not_run.json``
     - the top's run left ``ir`` out
     - both top items and both totals FAIL
   * - ``ir_split_bad/top_broken_grid.json``
     - ``drop/VSS`` ended in an error
     - ``ickworth_mc/VSS`` and ``total/VSS`` FAIL

The tests also cut a session's summary short, put an unreadable line into the sink list,
give a SPEF the divider ``|``, remove a SPEF or a report, and give a timer that fails, and
each of these fails. The drop solver is held to a straight strap, where the drop is three
squares of sheet resistance, within 2%.

Equivalence with the RTL
------------------------

Sign-off's ``rtl`` check compares each level's final netlist with the RTL, register
by register. A compare point that its SAT search cannot decide is left to 64 random
runs of 20,000 cycles, and the check still passes with a note. At release 1.0 this
was the case for 128 of the lane's 15,680 points and 47 of the top's 12,134. Every
point that is left over is the next state of a register. All outputs, clocks, resets
and macro inputs are proved. ``points.txt`` in the check's folder lists them.

Points left to random cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Bits
     - Logic in front of them
   * - lane
     - ``u_diff_filter.gen_group[*].gen_slot[*].slot``, bits 5 to 16 (bit 4 of one slot
       too)
     - 97
     - shared filter of the horizontal pass: the reference minus background difference,
       then a sum of nine shifted and selected taps
   * - lane
     - ``u_diff_filter.beat_pred``, all 22 bits
     - 22
     - the same sums in the vertical pass, with the background sample and the rounding
       constant added below the shift
   * - lane
     - ``u_win_walk.head_col_high``, ``head_row_high``, ``unit_col_high``,
       ``unit_row_high``
     - 9
     - window ends of ``window_axis``: origin plus vector plus lead plus width, clamped
       by the signs of the same sum and of the sum less the plane size
   * - top
     - ``u_axi_rd.area`` and ``u_axi_wr.area``, bits 6 to 12
     - 14
     - picture width times height (8 by 8 bits)
   * - top
     - ``u_syn_in.mb_total``, bits 6 to 12
     - 7
     - the same product
   * - top
     - ``u_axi_rd.mul_product``, bits 7 to 13
     - 7
     - tile row times width (9 by 8 bits)
   * - top
     - ``u_axi_wr.tile_index``, bits 5 to 16
     - 12
     - tile row times tiles per row, plus the tile column
   * - top
     - ``u_cfg_regs.span``, bits 0 to 6
     - 7
     - width times height times 3, plus 511, shifted right by 9

Each group is arithmetic that synthesis builds in another form than the RTL's
reading in the check. Synthesis turns sums and differences that feed each other into
one tree of adders with a single carry network at its end, and builds products from
partial-product rows or radix-4 digits, as timing asks. The check's reference, as its
script reads the RTL, has a carry chain for each operator. The two forms share no
inner nets, so the search has nothing to cut at and runs out within its budget on the middle bits. The low bits of
each sum are proved, because their cones are small. Synthesis also builds the clamps of
``window_axis`` from the sums that they test, not as a separate compare and select.

Another 18 RTL bits have no partner in the netlist (``u_pix_out.held`` entries 6 and
7, and bit 35 of ``u_win_walk.slot_desc``). Nothing reads them: with two samples a
cycle, entries 6 and 7 are always taken from the incoming beat, and the clear flag is
read from the incoming descriptor only. Synthesis removes them as unused, even with
every register kept, and the check reports them as found only in the RTL. They are
not compare points.

Synthesis settings tried
~~~~~~~~~~~~~~~~~~~~~~~~

A change of the RTL was ruled out, so we tried synthesis settings alone: the option
that leaves out the rewrites that are hardest to prove, area as the goal, and a low
effort. Each lane netlist was written as an unplaced DEF and
given to the ``rtl`` check as the final netlist. On the release netlist from synthesis
this gives 123 points. The five more in the final netlist come from the resizing and
buffering in layout.

.. list-table::
   :header-rows: 1

   * - Lane synthesis
     - Random points
     - Cells
     - Area (um2)
     - Estimated slack (ns)
     - Check time
   * - release setting, final netlist
     - 128
     - 22,961
     - 512,946
     - +0.06
     - 147 s
   * - release setting, synthesized netlist
     - 123
     - 22,961
     - 512,946
     - +0.06
     - 171 s
   * - no rewrites that are hard to prove
     - 131
     - 22,866 (-0.4%)
     - 511,732 (-0.2%)
     - +0.02
     - 161 s
   * - area as the goal
     - 123 (the same netlist)
     - 22,961
     - 512,946
     - +0.06
     - not run again
   * - low effort
     - 120
     - 23,201 (+1.0%)
     - 516,876 (+0.8%)
     - +0.17
     - 149 s

The slack is the synthesis estimate of the layout at the 7.48 ns clock. Synthesis takes
3 to 7 s in every case. No setting moves the 118 filter points by more than one, since
the filter's sums are one tree in every build, and only the few window points change.
At the top the setting without the hard-to-prove rewrites gave 48 points against 47, for 72 more cells
(15,684, +0.5%) and an estimated slack of +0.02 ns against +0.11 ns. None of these
settings is proposed, and the synthesis script stays as it is.

Full proof by the equivalence checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence checker of ``tools/`` reads the inner stages that synthesis writes
as hints, so it can follow the adder trees. It proved the lane's synthesized netlist
equal to the RTL (exit 0, 9 s), with ``scan_en`` held at 0 and ``scan_out`` taken off.
Sign-off's ``equiv`` check proved the final netlist equal to the synthesized one (all 6
items, 14 s). Together the two proofs cover the 128 lane points. CI also proves the placed lane
netlist equal to the RTL with the same checker (``make -f flow/flow.mk lane-equivalence``). On the final netlist
itself the checker gave no answer (exit 2, after 7 minutes of its 600 s budget). It
found no partner for the clock gate copies that layout adds, and 133 points stayed
undecided. These runs were made on the netlists of release 1.0.

Full proof of the top
~~~~~~~~~~~~~~~~~~~~~

``make -f flow/flow.mk top-equivalence`` proves the top's synthesized netlist equal to
the RTL with the same checker, with the stages of the top's synthesis as hints. The four
lanes, the three SRAMs and the PLL are compared at their pins, ``scan_en`` is held at 0
and ``scan_out`` is taken off both sides. ``test_mode`` is not held, so both settings of
the test clock multiplexers are covered. The job differs from the lane's in three ways:

- The core clock comes from the PLL's ``CLKOUT`` pin, and the checker accepts clocks at
  top inputs only (exit 4 on ``u_pll/CLKOUT``). The job script cuts that pin in the
  reference, the netlist and every stage, and drives its net from a new top input,
  ``u_pll_CLKOUT``. Nothing is lost, because the output of a black box is a free input of
  the check in any case. With three clocks (``u_pll_CLKOUT``, ``ring_clk`` and
  ``ref_clk``) the checker runs with its control rule off.
- The stages instantiate the lanes and the PLL, so each stage gets the black boxes' port
  list. Without it the checker left every stage out.
- An unknown value of the RTL may take any value in the netlist (``golden_x:
  dont_care``). The dispatcher reads its coded flag as ``mbv_cbp[index]``, and
  ``index`` counts 0 to 5, so a read at 6 or 7 is x in the reference and is left free
  by synthesis. The check starts from every power-up state, and from one with
  ``index`` at 6 or 7 no netlist can follow every value of that x.

We ran it on the synthesized top of release 1.1 (15,498 cells, 3,145 registers), the
netlist that sign-off's ``equiv`` check compared with the final one, with a wall budget
of 1,200 s on 4 threads (run top-eq-1). The other jobs below are that job file changed
by hand, each run in a folder of its own. The same target passed again on the
synthesized top of release 1.2, in the release run (run top-eq-2, record Release 1.2),
and on that of release 1.3 (15,486 cells) in its release run (record Release 1.3).

.. list-table::
   :header-rows: 1

   * - Job
     - Exit
     - Wall time
     - Result
   * - as the target writes it
     - 0
     - 4.3 s
     - 260 outputs and 2,448 black-box pins proved, the hints used
   * - the same without hints
     - 0
     - 2.8 s
     - the same points
   * - ``golden_x: free``
     - 2
     - 85 s
     - 180 points undecided, all in ``u_blk_dispatch`` (164 bits of ``blk_data``, the
       four ``blk_valid``, ``lanes_started``, ``index``, ``next_lane``, ``rl_lane`` and
       ``rl_valid``); the suspect net is the complement of the coded flag
   * - ``golden_x: free``, both resets low for 4 cycles, registers without reset chosen
       after it
     - 2
     - 157 s
     - the same 180 points, no relation between the registers found
   * - NAND2 into the ``axw_wvalid`` register made NOR2
     - 1
     - 11 s
     - difference at ``axw_wvalid``, that cell named as the suspect
   * - NAND2 in the product of picture width and height (bit 9 of ``area``) made NOR2
     - 2
     - 384 s
     - 23 points differ with no trace, that cell named as the suspect

The wall times are the checker's own. The faults went in through ``EQCHECK_SWAP`` (cells ``_25069_`` and ``_14188_``),
each with ``TOP_EQCHECK`` set to a folder of its own, and both failed the target. The
second ends as 2, because the checker names the cell but finds no run from power-up that
shows the difference at a port, as with the deep fault in the lane.

Sign-off's ``equiv`` check proved release 1.1's final top netlist equal to this
synthesized one (all 6 items, 54.5 s). Together the two proofs cover the 46 top points
that release 1.1's ``rtl`` check left to random cycles. What stays unproved at the top:

- glitches on clocks and resets and the crossings between the three clocks, which the
  control rule would check;
- every x of the reference, which the proof lets take any value. Under ``golden_x:
  free`` only the coded flag at ``index`` 6 and 7 stood in the way, and the dispatcher
  can't reach those after a reset;
- the inside of the lanes, the SRAMs and the PLL, whose clock output can take any
  waveform in the proof;
- scan shift and the ``scan_out`` ports, which the scan shift simulation covers;
- the placed and final netlists themselves, which no run of the checker has read. CI
  does not run the target.

Scan chains and shift simulation
--------------------------------

``scripts/scan_shift.py`` reads a level's netlist after scan stitching, follows every chain
from its ``scan_in`` port to its ``scan_out`` port, and then flushes a pattern through all
chains at once in the simulator. The lane has four chains and the top sixteen. At the top
the lane's own netlist is read too, because chain ``k`` runs through the top's segment into
``u_lane(k div 4)`` and through the lane's chain ``k mod 4``.

.. code-block:: sh

   make scan-shift                           # both levels, placed databases
   make scan-shift SCAN_STAGE=6_final        # routed databases, once they exist
   make scan-shift-case SCAN_CASE=lane_good  # a small case from tests/cases/scan_bad/

``make scan-shift`` writes each level's netlist from its database with
``flow/write_netlist.tcl`` into ``build/scan_shift/LEVEL/``. The script prints one table of
the chains and one of the flush, and ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.
It exits 1 on any failure. A missing netlist, kit file or simulator, a cell that no model
describes, a simulator that exits with an error or runs past 30 minutes, and a bench that
does not print every cycle each fail the run.

Chain rules
~~~~~~~~~~~

The chain is followed through each scan flop's ``SCD`` pin to its ``Q``, looking through
buffers, inverters and lockup latches. A flop's clock is traced back through buffers and
clock gates to the cell or port that drives it, which at the top is one of the two test
clock multiplexers.

.. list-table::
   :header-rows: 1

   * - Rule
     - Level
   * - Chain ``k`` reaches ``scan_out[k]`` and no other port, without a fork, a loop or an
       open output, and holds at least one flop.
     - both
   * - Every scan flop lies on exactly one chain.
     - both
   * - Chain ``k`` passes exactly one lane, ``u_lane(k div 4)``, from its ``scan_in[k mod 4]``
       to its ``scan_out[k mod 4]``, and the lane's output reaches the top's ``scan_out[k]``
       with no top flop after it.
     - top
   * - The flops of one clock stand together. Where the clock changes there is a lockup
       latch that opens while the earlier clock is low (``GATE_N``), clocked like the flop
       ahead of it. The last top flop is on the clock of the lane's ``clk`` pin, so the
       ring flops head the chain.
     - top
   * - A synchronizer's first stage (``u_*sync*.stage1``) is followed by a scan flop, never
       by a lockup latch, a lane or a port.
     - both
   * - Every scan flop's ``SCE``, every clock gate's ``SCE`` and every lane's ``scan_en``
       is driven from the ``scan_en`` port through buffers and an even number of inverters.
     - both

The length of a chain is its number of flops. At the top it is the top's flops plus the
length of the lane chain that it passes, taken from the lane's netlist.

Shift simulation
~~~~~~~~~~~~~~~~

``tests/scan_shift/scan_shift_tb.sv`` holds the level in shift mode: ``scan_en`` and
``test_mode`` at 1, ``ref_clk`` (the lane's ``clk``) running at 27 MHz, both resets
inactive, and every other input left open. The cells come from the kit's Verilog library,
the SRAMs from the kit's models with ``FUNCTIONAL`` defined, and the PLL from its stub. The
script writes an SDF file that gives every flop 0.1 ns from clock to output, and the
simulator runs with timing checks off. Without that delay the models switch in zero time,
and a flop behind a deeper clock branch or a clock gate could take its neighbour's new
value at the same edge.

Each chain gets its own random pattern, longer than the longest chain by 64 bits. A bit
goes into ``scan_in`` before a rising edge, and ``scan_out`` is read at every falling edge.
The flush of chain ``k`` passes when, from the ``L``-th edge on, ``scan_out[k]`` shows the
bit that went in ``L`` edges earlier, with ``L`` the chain's length. On a failure the
script looks for the delay that does fit, for the pattern of another chain, or reports that
``scan_out`` stays unknown or constant.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain lengths
     - Flush
     - ``scan_en`` tree
   * - lane, placed
     - 1,275, 1,275, 1,275 and 1,273
     - PASS, 15 s
     - 907 cells, 3 to 18 deep, fanout at most 8
   * - lane, routed (first route)
     - the same
     - PASS, 18 s
     - 1,003 cells, 1 to 14 deep, fanout at most 8
   * - top, placed
     - 1,473 (chains 0 to 2, 4 to 6, 8 to 10, 12 to 14), 1,471 (3, 7, 11), 1,448 (15)
     - PASS, 90 s
     - 626 cells, 3 to 21 deep, fanout at most 8

Each top chain holds 16 ring flops (2 in chain 15), one lockup latch and 182 core flops
(173 in chain 15), so a full load takes 1,473 shift cycles, 54.6 us at 27 MHz. The routed
top has not been checked yet.

The first stitching of the top failed the synchronizer rule twice: chain 2's ring segment
ended on ``u_cfg_regs.u_error_sync.stage1`` and chain 3's on
``u_clk_rst.u_joint_ring_sync.stage1``, each straight into its lockup latch. The flush
passed, since shifting is not hurt by it. The stitching in ``flow/scan.tcl`` now moves the
nearest other flop of the segment to its end, and the rule passes.

The ``scan_en`` trees above are the placement repair's, which keeps every fanout at 8 or
less but strings branches up to 21 cells deep. A tree built by location in the stitching
hook did not survive placement, which removes buffers and rebuilds the trees of
timing-driven nets. The top's clock tree stage rebuilds ``scan_en`` by location before the
tree builder runs.

How it was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/scan_bad/make_scan_cases.py`` writes small netlists of both levels in the form
that the layout tool writes. ``lane_good.v`` has four chains of 3, 4, 3 and 5 flops, one of
them behind a clock gate, and ``scan_en`` through two inverters. ``top_good.v`` has 16 chains,
each a ring flop, a lockup latch and two core flops ahead of a lane, with synchronizer first
stages inside two of them. Each bad case differs from a good one in one fault.
``scripts/test_scan_shift.py`` runs all of them on every landing, checks the good ones and the
chain lengths at the top, and checks that the committed files are what the generator writes.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Result
   * - ``lane_chain_open.v``
     - the second flop of chain 2 takes its scan input from a tie cell
     - chains FAIL, ``chain 2 ends at net u_win_walk.row_2[0] after 1 flop`` and two flops on
       no chain; flush FAIL, ``chain 2: scan_out stays 0``
   * - ``top_lanes_crossed.v``
     - chains 1 and 2 enter lane 0 at each other's inputs
     - chains FAIL, ``chain 1 reaches scan_out[2]``; flush FAIL,
       ``chain 1: scan_out[1] carries the pattern of scan_in[2]``, and the same for chain 2
   * - ``top_sync_tail.v``
     - chain 6 ends on ``u_clk_rst.u_core_reset_sync.stage1`` ahead of the lane
     - chains FAIL; the flush passes
   * - ``top_no_lockup.v``
     - chain 9 goes from its ring flop to its core flop without a lockup latch
     - chains FAIL, ``chain 9 changes clock ... without a lockup latch``; the flush passes

The last two faults can only be seen in the structure, because the simulation runs both
test clocks from one port with ideal wires. In a single run that is not kept, the crossed
case was also put into the placed top netlist, with lane 0's ``scan_in[1]`` and
``scan_in[2]`` swapped. Both lane chains there are 1,275 flops long, so the delays agree,
and the flush failed on the patterns alone: ``chain 1: scan_out[1] carries the pattern of
scan_in[2]``.
