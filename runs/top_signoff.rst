Top sign-off
============

Two whole sign-off runs of the top (``signoff run signoff/ickworth_mc.toml -j 4
--record``) judged the routed top of the record Top from placement to routing,
on the routed lane's views and GDS. The first failed on three faults of the
layout and its configuration, which were mended; the second is OPEN, with only
the lane's open item behind it.

First run
---------

Before the whole runs, runs of a few checks found three faults, mended before
the first whole run:

- Nets that the clock and signal tree steps named after their driving buffer
  could not take their parasitics (``pin clock_tap_north1:45 not found``: the
  SPEF reader took the net's nodes for the buffer's pins). Such nets now end in
  ``_net``.
- In shift both test clock multiplexers pass ref_clk, and the ring tree arrived
  about 1.8 ns before the core tree, so 81 paths from the ring registers into
  the core's picture settings failed hold by up to 0.85 ns. The ring tree's root
  gets buffers until both trees arrive together in shift.
- The configuration lacked the lockup latches, the unread ``axr_rlast`` and the
  crossings. They are listed, with reasons from the specification.

The first whole run then read::

   FAIL  antenna  ring_in_data[3] on Metal5 at rebuffer9482/A (ratio 831.80, at most 200.00)
   FAIL  equiv    1 of 260 outputs differ from the synthesised netlist: clk_out
                  16 of 2448 macro inputs differ: u_lane3/scan_in[0], ...
   ERROR power    the workload test=workload fails on the final netlist: BENCH FAIL axw_w
                  at 24692.0 ns: data changed while waiting for ready
   FAIL  gatesim  final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
                  workload at 0.0 ns: 2415056475 read bursts outstanding
   SIGNOFF FAIL ickworth_mc (not signed off): 23 passed; failed: gatesim, equiv, rtl,
                antenna, power, ir; open: levels

- clk_out hung on a net of the register tree behind three of the tree builder's
  inverters, so it left inverted. The bench runs on clk_out, so every run on the
  final netlist failed, and both equivalence checks showed it. clk_out and the
  SRAMs' clock pins now take only nets behind an even number of inverters; the
  SRAMs had been on such nets already, since the others arrive half a period off.
- The scan chains end at the lanes' scan inputs, which the synthesized netlist
  ties to the ports. The lanes read them only in shift, so the comparison holds
  them at 0 beside ``scan_en``.
- The router's antenna check takes a top-level input pin for a driver, and
  sign-off's does not. Every gate behind an input pin gets a diode, and the
  ECO's new port buffers get one on the pin's side.

Timing, DRC (862 rules of the kit's deck, extra rules included), LVS, routing,
the grid, crossings and the mutants passed in this run.

Second run
----------

::

   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, u_lane*/scan_in* = 0
   PASS  routing      6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           4 of 4 items passed
   PASS  lvs          12 of 12 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
           fail mc_lane: build/signoff/mc_lane/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN ickworth_mc (not signed off): 29 passed; open: levels

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.037 (core reset to ``u_lane0/rst_n``)
     - +0.265
   * - func
     - typical
     - +1.224
     - +0.136
   * - func
     - fast
     - +1.643
     - +0.057
   * - shift
     - slow
     - +5.281
     - +0.229
   * - shift
     - typical
     - +5.987
     - +0.111
   * - shift
     - fast
     - +6.408
     - +0.039

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - core clock's mean arrival at the top's registers, slow corner
     - 2.827 ns
   * - port registers' spread about their mean
     - 0.094 ns (at most 0.5)
   * - clock slew at the registers, typical corner
     - 66 ps (at most 150)
   * - router violations, DRC markers
     - 0, 0
   * - static drop, VDD and VSS
     - 0.048% and 0.051% (at most 2%)
   * - power, workload
     - 147.9 mW, 119.4 mW of it in the lanes and SRAMs
   * - cell area, placed cells
     - 392,649 um2, 24,909
   * - wire length, vias
     - 3,088,120 um, 227,352

Own checks on this run
----------------------

The clock check and flat timing across both levels
(``make -f flow/flow.mk clock-check flat-timing``) on this run and the lane's::

   insertion/slow_1p08V_125C  PASS  latest 3.306 ns at u_lane2/u_fill_write.u_bg_buffer.upper[17] (at most 5.1)
   skew/slow_1p08V_125C       FAIL  0.820 ns (at most 0.7), from 2.329 ns at u_mv_pred.u_row_store.u_macro/A_CLK
                                    to 3.149 ns at u_lane2/u_fill_write.u_bg_buffer.upper[17]
   skew/fast_1p32V_m40C       PASS  0.359 ns (at most 0.7)
   clk_out/slow_1p08V_125C    PASS  +0.007 ns from the mean of 750 port registers
   setup/func/slow_1p08V_125C FAIL  WNS -0.032 ns, 1 failing endpoint (axw_wready to u_axi_wr.axw_wdata[79])
   hold/func/fast_1p32V_m40C  PASS  WNS 0.063 ns

- The skew across both levels misses by 0.12 ns only because the SRAMs' clocks
  lead the registers (by up to 0.5 ns at the row store). Without them the
  registers of both levels lie within about 0.41 ns. A lead of about 0.25 ns, which
  ``flow/top_post_cts.tcl`` sets as ``sram_lead``, would meet the target; the
  background update's read path, at +0.078 ns in this run, would then lean on
  the ECO.
- Flat, the AXI ports' budgets count from the mean arrival of both levels'
  registers, 0.28 ns later than the top's own, and one enable path from
  ``axw_wready`` misses by 0.032 ns. The ECO times the top alone.

Both stand in the pending list. The static drop is read with the grid fed over
all of its TopMetal2 pins, as the block has no pads of its own; it says little
about the drop under the chip's real feed points.
