Release 1.6
===========

Release 1.6 mends five faults of the top's RTL that broke rules of the interface
document and the specification at the ports, and lays the top out again from its own
synthesis. The lane is unchanged: its layout was rebuilt from the same files and its
DEF is byte for byte release 1.5's.

The faults and their mends
--------------------------

Each fault was shown at the top's ports with the PLL's simulation model. The bench
gained a run for each (checks document, Ring and reset rules), and each run failed on
release 1.5's RTL before the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - On release 1.5
     - Cause
     - Mend
   * - ``status_poll``
     - ``STATUS reads 0005, 0005, 0005, 0004, BUSY fell with neither DONE nor ABORT set``
     - BUSY was the synchronized acknowledge, and DONE or ABORT came two ring cycles
       after it fell
     - BUSY also holds while a taken picture's end has not been judged
   * - ``ring_framing``
     - node 3's data frame 5801 left as 5c01, and its next header was taken as CTRL data
     - the node framed only its own transactions
     - every header makes the next frame data; only a request to node 5 is decoded
   * - ``late_reset``
     - STATUS 0084 (ABORT) for a core reset 3.4 to 11.5 ns after the last write
       response, and DONE without AXI_ERR up to 10 cycles after an error response
     - the done toggle came two edges after the handshake, from registers that the core
       reset clears, and the error flag was cleared by the core reset
     - the done toggle and the picture's error are taken at the handshake's edge into
       registers that only the joint reset clears
   * - ``joint_reset_pll``
     - ``PLL_DIV reads 4c44`` after a PLL_DIV write in the node's first transaction, and
       the dividers moved in the instant that EN rose
     - the default load came in the node's second cycle, the data cycle of its first
       transaction, and took priority over the write
     - the default is loaded while the ring is in reset and on its first cycle
   * - ``lock_dropout``
     - STATUS 0014 and 0084 without LOCK_LOST while the core was held in reset
     - LOCK_LOST came only from the ring's sampled copy of LOCK, which a dropout between
       two ring edges passes by
     - the core's lost-lock flag reaches LOCK_LOST through its own synchronizer

Sign-off allows twelve bench runs, and the design file had twelve, so the five stand
inside one run, ``ring_and_resets``, after the ``ring_reset`` run that it replaces.

First release run
-----------------

``make signoff SIGNOFF_JOBS="8 --record"`` ran from a clean checkout of commit
ee0e9fd, with sign-off's lock check, in 39 minutes::

   SIGNOFF PASS mc_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS ickworth_mc: 31 passed; not applicable: frozen, faults, record

One of the project's own checks failed::

   skew/slow_1p08V_125C   FAIL   0.788 ns (at most 0.7), from 2.467 ns at
                                 u_mv_pred.above_left_b3[2]$_DFF_PP0_/CLK to 3.254 ns at
                                 u_res_route.rsd_data[44]$_DFF_PP0_/CLK

The top's ungated registers arrived at 2.64 to 2.93 ns and the lanes' at 2.80 to
3.01 ns, while the registers behind the top's clock gates spread from 2.47 to 3.25 ns
(midpoints of early and late arrival at the slow corner). The gate move of release 1.5
chooses among the upright nets of a tap's tree, which lie two inverters (about 0.3 ns)
apart, so a gate landed up to 0.3 ns from its aim at the tree step's estimate and
further once routed. The new layout's synthesis moved the gate groups enough to cross
the bar that release 1.5 held at 0.630 ns. Flat hold was +0.002 ns, against the release
target of +0.05.

The tree step now ends with a pad step: a gate whose registers come more than half a
buffer late moves to the latest upright net of its tap that arrives before its target,
and a gate whose registers come early gets buffers in front of its clock pin until
they arrive within half a buffer of the taps' mean. On the rebuilt top it moved 22
gates and put 81 buffers in front of gates. Running the tap balance again after it
overshot one tap by half a buffer, so it runs only before.

Release run
-----------

``make signoff SIGNOFF_JOBS="8 --record"`` ran from a clean checkout of commit 337ef68,
tagged ``v1.6``, with sign-off's lock check, in 37 minutes, and exited 0::

   SIGNOFF PASS mc_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS ickworth_mc: 31 passed; not applicable: frozen, faults, record

Every own check passed: flat timing, the clock check, lane budgets, IR split and
VDDA, scan shift (``SCAN SHIFT PASS`` at both levels), the four-state reset simulation
on the RTL and the netlists, both equivalence proofs, pins and the floorplan check
(utilization pending at both levels, lane 49.6% and top 50.3%). The clock check::

   skew/slow_1p08V_125C   PASS   0.639 ns (at most 0.7), from 2.588 ns at
                                 u_mv_pred.u_row_store.u_macro/A_CLK to 3.227 ns at
                                 u_res_route.rsd_data[62]$_DFF_PP0_/CLK

The DEFs' SHA-256:

- ``mc_lane`` d6f85469b6f7bafaecc099bf5590b89db3dc28b83f5ca5056683d561f8ae9295 (release 1.5's)
- ``ickworth_mc`` 0f3be277ca4501428734c8ddcc64a58b2b9a847be9215376410f6f436a2ddd8f

The main build, laid out from the same files, gave the same two DEFs. ``make handoff``
then built 44 files with flat timing passing, and ``make power-breakdown`` on those DEFs
wrote the record "Power breakdown": 50.65 mW on the paced workload and 87.20 mW on the
throughput workload. ``runs/signoff.csv`` comes from the tag run. CI ran green on the
tag from a fresh clone with an empty HOME (``.ci/run``, exit 0, 16 minutes with the power
breakdown running beside it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - First run
     - Release 1.6
   * - Setup, func, slow: lane / top / flat
     - +0.171 / +0.137 / +0.136 ns
     - +0.171 / +0.177 / +0.165 ns
     - +0.171 / +0.181 / +0.180 ns
   * - Hold, fast: lane / top / flat
     - +0.126 / +0.062 / +0.074 ns
     - +0.126 / +0.068 / +0.002 ns
     - +0.126 / +0.096 / +0.096 ns
   * - Skew, slow / fast
     - 0.630 / 0.272 ns
     - 0.788 (fail) / 0.323 ns
     - 0.639 / 0.274 ns
   * - Insertion, slow
     - 3.363 ns
     - 3.417 ns
     - 3.388 ns
   * - ``clk_out`` against the port registers' mean, slow / fast
     - -0.019 / -0.011 ns
     - -0.033 / -0.019 ns
     - +0.102 / +0.039 ns
   * - Subsystem power, paced (goal 85 mW)
     - 50.2 mW
     - 50.1 mW
     - 50.7 mW
   * - IR sums, VDD / VSS
     - 1.086% / 1.101%
     - 1.157% / 1.072%
     - 1.174% / 1.119%
   * - Top mutants, all / control
     - 86.7% / 75%
     - 86.7% / 80%
     - 86.7% / 80%
   * - Top global route after the tree
     - 22 tracks over
     - 26 tracks over
     - 51 tracks over

What was not met or not checked
-------------------------------

- Utilization stays under the 54.0 to 55.0% band at both levels (pending rows).
- The top's global route after the tree leaves 51 tracks over; detailed routing and
  sign-off's routing and DRC checks are clean.
- One of the top's gates (``u_res_route.u_gate_lane_data``) found no earlier net of
  its tap with room under the fanout limit, so its registers stay the latest sinks.
- The five port-rule runs stand in sign-off inside one run, and each alone is run
  only by hand.
- The joint and ring reset synchronizers can release one cycle apart when both pins
  rise in the flops' setup window; no run covers it.
