Scan chains at placement
========================

Both levels were placed with the stitching hooks changed on copies in ``build/scan/``,
each placed database was written as a netlist, and ``scripts/scan_shift.py`` checked the
chain structure and flushed every chain. All runs below start from the same synthesized
netlists of both levels.

Cause
-----

The placed top of place-1 passed the flush but failed the chain structure twice: two ring
segments ended on a synchronizer's first stage, which then drove its lockup latch outside
the scan mux. Sign-off's crossing check fails such a stage::

   scan chains: FAIL chain 2 ends a segment on synchronizer first stage
     u_cfg_regs.u_error_sync.stage1$_DFF_PP0_, ahead of the lockup latch
   scan chains: FAIL chain 3 ends a segment on synchronizer first stage
     u_clk_rst.u_joint_ring_sync.stage1$_DFF_PP0_, ahead of the lockup latch

Stitching orders each stripe of flops by location, so which flop ends a segment was
chance.

Fix
---

``scan::stitch`` in ``flow/scan.tcl`` now moves the nearest other flop of a segment to its
end when the segment would end on a first stage (``u_*sync*.stage1``). The lane has no
synchronizers and its database is unchanged. At the top, two flops of chains 2 and 3
swapped places, and all 16 chains pass the structure and the flush.

Tried and dropped
-----------------

- A ``scan_en`` tree of inverters, clustered by location in the stitching hook, did not
  survive placement. Timing-driven global placement removes every buffer before it starts
  and then rebuffers the nets that it times, ``scan_en`` among them, because the flow's own
  mode times scan enable against the core clock. Keeping the tree's cells from the resizer
  left its nets open to rebuffering. Keeping its nets too left the top's long branches
  without repeaters (2.66 ns on one inverter, ``u_lane3/scan_en`` at -0.80 ns), and a
  frozen net would stop the lane's clock tree hook, which joins copied clock gates to the
  gate's ``SCE`` net.
- Spreading the flops evenly over the chains left the longest chain at 1,473 flops.
- Stitching after the full global placement, with the swap hook leaving ``SCD`` open,
  shortened the top's scan wiring (mean link 48 um against 51 to 75 um in the other runs,
  50 links over 300 um against 70 to 141). It needs the stitching hook on ``POST_GLOBAL_PLACE_TCL``
  in both configurations, and the top's timing in that run was no better.

.. list-table::
   :header-rows: 1

   * - Hooks
     - Lane WNS (ns)
     - Top WNS (ns)
     - Top TNS (ns)
     - Top scan link, mean (um)
   * - as committed
     - +0.25
     - -8.19
     - -67.83
     - 65.5
   * - first stages kept off segment ends (kept)
     - +0.25
     - -0.37
     - -1.55
     - 71.1
   * - the same, flops spread evenly
     - +0.30
     - -0.67
     - -17.40
     - 60.9
   * - and an inverter tree for ``scan_en``
     - +0.56
     - -0.91
     - -45.39
     - 54.0
   * - and its cells kept from the resizer
     - +0.07
     - -1.54
     - -34.73
     - 50.9
   * - and its nets kept too
     - +0.24
     - -0.80
     - -2.00
     - 53.1
   * - no stitch at the floorplan
     - +0.24
     - -4.84
     - -101.51
     - 75.3
   * - and stitching after global placement
     - +0.57
     - -7.48
     - -184.04
     - 48.1

Slack is the placement report's, in the flow's own mode at the slow corner. The top's
worst paths are not scan paths, and they move between runs that differ by two flops: the
synchronized core reset through chains of 30 or more placement buffers, ``u_axi_wr``,
``u_axi_rd``, ``u_miss_arb`` and ``u_mv_pred.u_median``, each through gates that drive
1 to 1.5 mm of wire with slews of 3 to 4 ns. So top slack at placement says little about a
stitching change. One of these paths did involve scan. In the committed run,
``u_axi_wr.aw_spare_address[10]``, whose loads sit in the south strip at y = 230 um, was
placed in the north strip at y = 1,621 um beside its scan neighbour, with its input logic,
and missed by 8.19 ns. Stitching at the first global placement, which places no pins,
ties flops to neighbours chosen before the west-edge logic finds its place.

Not checked
-----------

- The routed top. The routed lane (first route) passes with the chains above.
- Shift-mode timing and hold on the chains, which sign-off's ``shift`` mode covers.
- The lockup latches need an ``[[allow]]`` entry for latches in the top's sign-off
  configuration.
