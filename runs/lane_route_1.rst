Lane clock tree, routing and views
==================================

The placed lane was taken through the clock tree, routing, an ECO stage, the
final report, the GDS merge and its timing views with ``make -f flow/flow.mk
lane-final``, on the lane of commit c26d3c7. The whole target, synthesis and
placement included, takes under two minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Clock tree and repair after it
     - 18
     - 159 gate copies, setup +0.56 ns and hold +0.10 ns on estimated wires
   * - Global route and repair
     - 8
     - 69 port buffers added, 383 edge diodes, 14 tracks over the adjusted capacity on 11 edges, each with free tracks
   * - Detailed route and antenna repair
     - 8
     - 0 violations, 17 antenna faults repaired, 0 left
   * - Fill
     - 0.3
     - fill cells only, no decap
   * - ECO on extracted wires
     - 3
     - nothing failing, database kept
   * - Final report and GDS merge
     - 10
     - ``build/mc_lane/final.def`` and ``final.gds``, the GDS written again without time stamps
   * - Views, one session a corner
     - 10
     - LEF, Liberty at fast, typical and slow, SPEF at each corner

Clock tree
----------

The lane's tree must stay within 1.8 ns of insertion. The tool's own tree came
to 1.19 to 1.74 ns with 0.55 ns of skew, which alone takes most of the 0.7 ns
that the whole subsystem may spend. Bounding the skew to 0.3 ns pushed the
latest registers to 2.1 ns, and the reports showed why::

   [WARNING CTS-0927] clk reaches a clock gate or divider 766.8 ps before its last register.

   u_diff_filter.u_gate_shift.u_cell   sinks  830  box x 1- 413  y 514-1108
   u_fill_write.u_bg_buffer.u_lower_gate.u_cell  sinks 128  box x 1- 523  y 8- 265

The kit's only clock gate drives weakly, and one of them fed 830 registers
over half the lane, so the tree below it was six levels deep. The tree then
delayed every other register to match.

- ``flow/lane_clock_gates.tcl`` copies each gate for every compact group of at
  most 16 of its registers (159 copies of 17 gates) and fixes the copies in
  place, because timing repair had moved one 200 um away from its registers.
- The tree's skew is bounded to 0.3 ns and it is built of the 4, 8 and 16
  strength inverters only (``LANE_CTS_ARGS`` in ``tools/tools.mk``). Left to
  itself the builder padded with the smallest inverters, 0.1 ns a stage.

``flow/post_cts.tcl`` reads the constraints again once the tree stands, so
that the port budgets count from the registers' mean arrival.

Edge of the lane
----------------

Sign-off failed the first routed lane on one port::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_pic

The repair after the tree had taken out the port buffer of ``fill_pic``, which
feeds the fill buffers' gate enables, and hold repair had put its delay cells
right at 68 other inputs. ``flow/lane_edge.tcl`` now puts a plain buffer on
every input that lacks one (a 4-strength buffer, since these are kept as they
are from then on) and keeps every port buffer. It also places an
``sg13g2_antennanp`` beside the first gate of each input: the lane's abstract
carries no gate area, so the top's antenna check can't see the gates that the
top's long wires reach.

GDS
---

A rebuild first gave a GDS that differed from the last only in its time
stamps. Sign-off keys the lane's own run, which the top's check of its levels
looks up, to the file's contents, so ``flow/lane_stream.py`` now writes the
merged GDS again without them. Two rebuilds give the same file.

Results
-------

Insertion is the latest register's arrival at the slow corner on maximum wires,
without the 5% derate. The other figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Mean arrival, slow (ns)
     - Skew (ns)
     - Port skew (ns)
     - Setup (ns)
     - Hold (ns)
   * - Gate copies, skew bound
     - 1.88
     - 1.72
     - 0.26
     - 0.20
     - +0.23
     - +0.07
   * - With port buffers
     - 1.88
     - 1.73
     - 0.23
     - 0.17
     - +0.41
     - +0.08
   * - Strong inverters (final)
     - 1.73
     - 1.61
     - 0.23
     - 0.16
     - +0.54
     - +0.07

The SRAMs' clock pins arrive at 1.34 ns, 0.13 ns ahead of the earliest
register, and the gated fill buffers are the latest at 1.73 ns.

Open after this run
-------------------

- With the late derate the insertion reads 1.82 ns, and the lane's timing
  view gives 1.87 ns as its longest clock path at the slow corner. The top's
  budget to the lane's pin should allow for that figure.
- Routing takes the flow's layer adjustment of 0.3 on every layer. Routing is
  8 s here, so the adjustments per layer were not tried.
- The ECO stage found nothing to mend. Its repair was tried on a copy of the
  routed lane with a hold margin of 0.12 ns: 625 hold buffers, 1,214 nets
  routed again with 0 violations, hold +0.136 ns and setup unchanged, in 9 s.
