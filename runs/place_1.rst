First placement of both levels
==============================

Both levels were synthesized and placed on the designed floorplan from commit
5d09afc (the top's constraints as changed below), the lane at ``SAMPLES_PER_CYCLE`` = 2, then timed in each
sign-off mode on the placed database (``make -f flow/flow.mk lane-modes top-modes``).

Lane
----

The lane is 659.52 x 1360.8 um, sized from its synthesized area; its cells fill 54.2%
of the free rows. Setup is met in both modes::

   setup wns 0.2534248046875      (func, slow corner)
   u_recon.sample_data[15]/RESET_B  recovery from rst_n   0.25 (MET)
   u_blk_queue.tail[17]/D                                  0.67 (MET)

The worst paths are the reset's recovery at the far end of the lane, and the block
queue fed from the north pins.

Top
---

The first report of the top in func mode read -4.27 ns, and shift mode -1.31 ns:

- func: ``scan_in[9]`` to the scan input of a ring-domain flop at the head of a
  chain, timed from ``core_clk`` to ``ring_clk``. Scan data have no function outside
  shift, where both domains run on ``ref_clk``. The constraint now cuts the scan
  inputs from ``ring_clk`` outside shift (a false path with its reason).
- shift: ``core_rst_n`` through the bypassed reset synchronizer to every flop's clear
  and to the lanes' ``rst_n`` (up to 8.15 ns against a 7.482 ns bound). The bound of
  one core period made no sense at 27 MHz with the tester holding the reset still.
  It is now one ``ref_clk`` period in shift.

After the change::

   func   setup wns -0.127   u_lane1/rst_n (mc_lane)  3.25 required, 3.38 arrival
   shift  setup wns +5.07

Both are within the 5% bound of -0.37 ns. The remaining func path is the
synchronized core reset reaching lane 1's pin through a chain of placement buffers;
the clock tree stage and a proper reset tree should close it.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Before (ns)
     - After (ns)
   * - top, func
     - -4.27
     - -0.13
   * - top, shift
     - -1.31
     - +5.07
   * - lane, func
     - +0.25
     - +0.25
   * - lane, shift
     - +29.8
     - +29.8

Open after this run
-------------------

- Hold reads -0.17 ns (lane) and -0.26 ns (top, at the row store's data pins) before
  the clock tree; hold repair belongs to the clock-tree stage.
- In shift, the placement check of the top reports the four lanes' ``rst_n`` pins as
  unconstrained endpoints: with the synchronizers bypassed, the path from
  ``core_rst_n`` ends at the lanes' timing views, which were written in the flow's own
  mode. It fails the placement-report check in shift only, and is listed.
- The top's strips are 20.4% (north) and 31.3% (south) utilized against 54%: the
  strips are set by their macros, the PLL keep-out and the routing bands.
