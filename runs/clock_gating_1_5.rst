Clock gating at both levels
===========================

Release 1.5 builds the power plan's first two candidates (Ickworth-MC specification,
Power): clock gates that synthesis infers for the lane's enable groups, the RTL's own
gates in front of the top's, and the idle gate at each lane's clock root. These runs
took both levels from synthesis to the final layout on four threads (the top on eight
in some, with the same results at four), in the main build, and judged each change on
the ECO's extracted timing and on sign-off's own checks run with ``--only``.

Lane
----

lane-gate-1 took the release 1.4.2 RTL with gating on in synthesis (360 gates of at most
16 registers, ``sg13g2_slgcp_1``, for 2,548 register bits; cells 23,190 to 17,916, area
516,690 to 479,663 um2 in the synthesis report). The scan swap joins every gate's test
enable, which synthesis ties low, to ``scan_en``. The lane routed with no overflow, but
setup after the ECO was +0.005 ns, at the filter's ``beat_pred`` registers, whose launch
``h_group`` saw the clock 0.17 ns after the capture::

   u_diff_filter.h_group[0]$_DFFE_PN0P_/CLK    1.70
   u_diff_filter.beat_pred[20]$_DFF_PN0_/CLK   1.53 (9.01 - 7.48)

lane-gate-2 added the idle gate and the slot gate (RTL of commit ce8d76c). Both gates
sit at the clock pin, and the tree builder built the tree from ``clk`` to both of them
and balanced the branches behind them: the slot gate's clock pin sees the clock at
1.435 ns and ``write_slot`` at 1.773 ns, inside the other registers' range. The clock-
gating check from ``fill_valid`` at the idle gate held +0.292 ns at the slow corner.
Setup after the ECO was +0.063 ns, again at ``beat_pred``.

The flow's repairs held setup only at zero, and the routed, extracted lane reads about
0.1 ns less than the tree stage. lane-gate-3 sets ``SETUP_SLACK_MARGIN`` to 0.2 ns for
the repair after the tree and has the lane's ECO mend every end under 0.1 ns on the
extracted wires. Sign-off's timing, electrical and power checks on that lane::

   PASS  electrical   19 of 19 items passed, 50 s
   PASS  slack        42 of 42 items passed, 50 s
   PASS  power        3 of 3 items passed, 137 s
   figures: power_mw=9.2786 period_ns=7.482 setup_slack_ns=0.17061 hold_slack_ns=0.12551

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after ECO
     - Hold after ECO
     - Mean latency (range), slow
     - Power, paced
   * - release 1.4.2
     - +0.114 ns
     - +0.124 ns
     - 1.463 ns (release 1.3)
     - 25.35 mW
   * - lane-gate-1
     - +0.005 ns
     - +0.113 ns
     - 1.781 ns (1.739 to 1.833)
     - not run
   * - lane-gate-2
     - +0.063 ns
     - +0.130 ns
     - 1.468 ns (1.409 to 1.531)
     - not run
   * - lane-gate-3
     - +0.174 ns
     - +0.120 ns
     - 1.656 ns (1.610 to 1.798)
     - 9.28 mW

The lane's placed netlist is proved equal to its RTL with synthesis's hints
(``clock_gates: as_enables``), and the scan shift simulation passes on its four chains
of 1,275, 1,275, 1,275 and 1,274 flops, ``busy`` among them.

Top
---

Synthesis takes no enable behind the top's test clock multiplexer: its note reads "no
clock gates: no enable can be taken", on the top and on a scratch design with a clock
through a multiplexer cell, with a case analysis on its select, with the clock created at
the multiplexer's output, and with an always-enabled gate behind the multiplexer. The
top therefore gets the RTL's own wrapper in front of its large enable groups (record
Clock gates at the top): 39 gates for 1,960 of its 2,440 enable registers.

top-gate-1 laid out the unchanged top on the gated lane: global route after the tree 164
tracks over, setup after the ECO 0.000 ns (``u_axi_wr.axw_wdata[111]``). top-gate-2 added
the top's gates, copied for every 16 registers and built below by the tree builder, with
the repairs' margins of the lane: setup after the ECO +0.385 ns, sign-off's slack check
+0.486 ns, own power 12.96 mW. Its registers spread over 0.72 ns, though::

   registers behind a gate   3.0 to 3.4 ns (1,960)
   other registers           2.7 ns (943)
   SRAMs                     2.538 to 2.725 ns

The tree builder gives each gate's clock pin the arrival of its tap's registers, so the
registers behind the gate come later by the gate and its own small tree, about 0.4 ns,
and across both levels the skew came to about 0.85 ns against 0.7.
``flow/top_post_cts.tcl`` now moves each gate's clock pin up its tap's tree to the
upright net from which its registers arrive nearest the ungated ones, and removes tree
cells left without a load (top-gate-3: registers 2.661 to 3.316 ns). A second pass after
the taps are balanced aims at the ungated registers of every tap (top-gate-5).

top-gate-3 also showed the router's own repair after the global route, with the new
margin, taking the route from 215 to 519 tracks over before it recovered to 140. The top
now skips that repair (``SKIP_INCREMENTAL_REPAIR``), and the repair after the tree and
the ECO keep timing. top-gate-4 adds the rail feeds in the strip and the lower density
in the gap's mouth (record Rail feeds in the strip): 53 tracks over, detailed routing
clean, sign-off's grid, IR, routing and clock checks passing, setup +0.140 ns. Its worst
path ran from a register behind ``u_gate_job`` launched at 2.937 ns to one behind a gate
copy that had moved to the tap itself (2.679 ns). top-gate-5, with the second pass,
read +0.290 ns after the ECO and 22 tracks over.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route after the tree
     - Setup after ECO
     - Top registers' clock, slow
   * - top-gate-1
     - gated lane, top RTL of 1.4.2
     - 164
     - 0.000 ns
     - not read
   * - top-gate-2
     - top's RTL gates, repair margins
     - 168
     - +0.385 ns
     - 2.668 to 3.392 ns
   * - top-gate-3
     - gates moved up their taps' trees
     - 140 (after the router's repair)
     - +0.217 ns
     - 2.661 to 3.316 ns
   * - top-gate-4
     - no router repair, rail feeds, gap's mouth at 30%
     - 53
     - +0.142 ns (sign-off +0.140)
     - not read
   * - top-gate-5
     - second pass of the gate move
     - 22
     - +0.290 ns
     - 2.713 to 3.363 ns

The top-gate-5 layout came out the same on four threads as on eight. Not run here: DRC
and LVS, flat timing and the own clock check, which the release run gives (record
Release 1.5).
