Clean sign-off
==============

``make signoff`` was run once from a fresh clone of commit a57037c, with
``build/`` empty. It rebuilt the lane from its RTL to GDS and views, ran the
lane's whole sign-off, rebuilt the top on the routed lane, ran the top's whole
sign-off, and then the project's own checks on the final data: flat timing and
the clock check across both levels, the PLL supply check, the IR split, the
shift of every scan chain of both final netlists, the four-state runs and the
floorplan checks of the placed and routed levels. It took 1 hour 15 minutes
on four threads, of which the two whole sign-off runs took about 25 and 40
minutes.

The routed lane and the routed top came out identical, byte for byte in their
DEF, to the ones built step by step in the working tree (runs lane-route-1 and
top-route-2), so the flow repeats at a fixed thread count.

An earlier attempt on commit ea683da was stopped during the top's sign-off. In
a clean build the placed lane's views were written after the routed lane's,
into the same files, and the top had been synthesized and placed on them. The
views now have separate folders (commit a57037c).

Lane
----

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 126 of 15680 compare points rest on 20000 random cycles
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN mc_lane (not signed off): 28 passed; open: mutants

The figures equal those of run lane-signoff: setup +0.536 ns (func, slow),
hold +0.072 ns (func, fast), +30.09 and +0.073 ns in shift, no DRC violation,
LVS clean, static drop 0.045%.

Top
---

::

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 46 of 12134 compare points rest on 20000 random cycles
   OPEN  levels       0 of 1 items passed
           fail mc_lane: build/signoff/mc_lane/report.json says OPEN [open: listed at the block's level]
   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 2.8664e+06, recorded as 3.0881e+06 (within 6.18e+04)
   SIGNOFF FAIL ickworth_mc (not signed off): 29 passed; failed: record; open: levels

``record`` compares the run's main figures with ``runs/signoff.csv``, which
still held those of run top-signoff-2: the wires of the new floorplan are 7%
shorter. Every other check passed. A whole run of the same layout with
``--record`` in the working tree (run top-signoff-3) renewed the file and read
the same figures::

   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ickworth_mc (not signed off): 29 passed; open: levels

.. list-table:: Slack of the top by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.214
     - +0.253
   * - func
     - typical
     - +1.351
     - +0.134
   * - func
     - fast
     - +1.968
     - +0.071
   * - shift
     - slow
     - +5.353
     - +0.223
   * - shift
     - typical
     - +6.031
     - +0.114
   * - shift
     - fast
     - +6.432
     - +0.057

Other figures of the top: 392,281 um2 of cells, 2.87 m of wire, no router or
DRC violation, 147 mW (119 mW of it in the four lanes and the SRAMs), static
drop 0.057%.

Own checks
----------

::

   setup/func/slow_1p08V_125C   PASS  WNS 0.214 ns, 0 failing endpoints; 0.262 ns across a block's edge
   hold/func/fast_1p32V_m40C    PASS  WNS 0.072 ns, 0 failing endpoints; 0.237 ns across a block's edge
   hold/shift/fast_1p32V_m40C   PASS  WNS 0.064 ns, 0 failing endpoints; 0.224 ns across a block's edge
   insertion/slow_1p08V_125C    PASS  latest 3.244 ns (at most 5.1)
   skew/slow_1p08V_125C         PASS  0.488 ns (at most 0.7), from 2.601 ns at u_mv_pred.u_row_store.u_macro/A_CLK
                                      to 3.090 ns at u_lane0/u_fill_write.u_bg_buffer.upper[17]
   skew/fast_1p32V_m40C         PASS  0.250 ns (at most 0.7)
   clk_out/slow_1p08V_125C      PASS  +0.010 ns from the mean of 750 port registers (within 0.3)
   clk_out/fast_1p32V_m40C      PASS  -0.012 ns from the mean of 750 port registers (within 0.3)
   drop on VDDA                 PASS  0.351 mV, 0.029% at 8 mA (at most 2%)
   total/VDD                    PASS  0.038 + 0.057 = 0.095% (at most 3%)
   SCAN SHIFT PASS mc_lane      4 chains of 1,273 to 1,275 flops
   SCAN SHIFT PASS ickworth_mc  16 chains of 1,448 to 1,473 flops through the lanes
   FOURSTATE PASS               every control output known, RTL and synthesized netlist

Flat timing passes in both modes at both corners (141,128 cells). At the slow
corner the top's registers lie at 2.601 to 3.030 ns and each lane's at 2.663 to
3.090 ns, so the lanes and the top now meet at the same mean. The floorplan
checks pass but for the top's strip utilization (21.3% north and 37.4% south
placed, 20.6% and 36.8% routed), which stands in the pending list. The
``make signoff`` target ended with exit 2 because the top's run failed on
``record``.

Second run
----------

``make signoff`` was run again from a fresh clone of commit 4b5b38d, which
holds the renewed record. It ended with exit 0 in 80 minutes, with the same
lane and top, byte for byte in their DEF, and the same figures::

   SIGNOFF OPEN mc_lane (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN ickworth_mc (not signed off): 30 passed; open: levels

Every own check passed but the top's strip utilization, which is pending.

Not checked
-----------

- Density is not checked by sign-off's DRC at either level, and no metal fill
  is drawn.
- The static drop is read with every TopMetal2 pin of the top as an ideal
  source, since the block has no pads; it says little about the drop under the
  chip's real feed points.
- Equivalence of the final netlists with the RTL is a proof for all but 126
  compare points in the lane and 46 at the top, which rest on 20,000 random
  cycles.
