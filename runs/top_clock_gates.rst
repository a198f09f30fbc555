Clock gates at the top
======================

The record "Power breakdown" of release 1.4.2 counts 2,440 of the top's 3,161 registers
holding their value through an enable feedback with the clock running every cycle:
11.56 mW of the top's 24.42 mW at the operating point, for outputs that change in about
1% of cycles. Synthesis takes no enable of a register whose clock passes the top's test
clock mux, so it cannot gate them. We put 39 ``clock_gate`` wrappers into the RTL of
eight top units (commits d18e294 to d8e4eee), in front of 1,960 of those registers. The
specification lists them under Power, Candidates.

These runs check that the change keeps the function and show what synthesis makes of
it. No layout was built, so the saving is not measured.

Function
--------

- Sign-off's design and bench checks on the RTL pass (14 of 14 and 16 of 16 items),
  with ``FIGURE mb_cycles 208`` and the same traffic window as before.
- ``make bench-paced`` passes at both levels with ``FIGURE paced_mb_cycles 539``, and
  the FIGURE lines equal those of the unchanged RTL.
- Each of the twelve bench runs and the paced run was repeated in the four-state
  simulator on the RTL before and after, with the top's nets and every net of the eight
  changed units written out. The 534 nets that both versions have (490 in the paced run,
  which left out arrays) change at the same times to the same values in all 13 runs.
  This compares simulations only. No formal proof between the two versions was run.
- ``make fourstate`` passes on the RTL: ``FOURSTATE PASS: 1069 core and 230 ring
  samples, every control output known``.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.2
     - With the gates
   * - Lines
     - 100%, 1,749 of 1,749
     - 100%, 1,804 of 1,804
   * - Branches
     - 99.70%, 660 of 662
     - 99.71%, 688 of 690
   * - Mutants, all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Mutants, control
     - 17 of 20 (85%)
     - 16 of 20 (80%)

The two branches left are the same as before, the ``else`` of ``if (aw_push)`` in the
write master's DEC and BG steps.

The control draw lost two caught mutants that sat on enables which are now gate
enables (``held_word``'s handshake in ``pix_merge``, and the STORE match that loads
``above_left_b3`` in ``mv_pred``). It drew two others in their place, and one of them
survives::

    survivor 111 (control): rtl/top/axi_rd.sv:174: bit 5 of 'queue_wr + 1'b1' inverted,
    in the logic of u_axi_rd.queue_wr (Yosys's $add, pin Y, bit 5 of 6)

The line is unchanged. The mutant moves the burst count by 32 after every other burst,
and no run shows a difference at an output. In the full draw one survivor replaced another::

    survivor 26 (all): rtl/top/syn_in.sv:86: the case match for 'mb_count <= mb_count + 16'd1;'
    stuck at 0, in the logic of u_syn_in.mb_valid

That case item now holds only the count, since the header fields moved behind their own
gate, so the draw reaches its match. The mutant raises ``mb_valid`` at the header's edge,
one cycle early, with the header already in its registers, and no run shows a difference
at an output. Release 1.4.2's survivor ``release_mb`` stuck at 0 in ``blk_dispatch`` is
not in this draw.

Synthesis
---------

The top was synthesized as ``make -f flow/flow.mk top-synth`` does it, with release
1.4.2's lane views (budget Liberty and LEF), on the RTL before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 15,549
     - 12,509
   * - Area with the macros (um2)
     - 4,056,760
     - 4,032,220
   * - Standard-cell area (um2)
     - 266,039
     - 241,500
   * - ``sg13g2_slgcp_1``
     - 0
     - 39
   * - Registers (with an enable kept as a multiplexer)
     - 3,146 (2,440)
     - 3,146 (923)
   * - Registers whose clock pin is driven by a gate
     - 0
     - 1,960
   * - Slack by the layout estimate (ns)
     - +0.17
     - +0.15

Of the 923 registers that keep a multiplexer, 443 are behind a gate whose enable covers
their load condition (the read queue, the buffer write registers, the descriptor and the
row-above words). The other 480 are the registers left as they were. The estimate's
latest path now runs from ``u_axi_rd.mul_plane``, behind its gate, to
``u_axi_rd.off_offset``, which the estimate charges the gate's delay at the launch.

Synthesis warns once about the gates::

    Warning: [OUT-012] module ickworth_mc holds 39 of the dont_use cell sg13g2_slgcp_1,
    such as u_pic_ctrl.u_gate_settings.u_cell

The gate cell is on the do-not-use list so that synthesis infers none, and the RTL's
instances are kept, as in the lane.

The equivalence check of CI's top step (the synthesized netlist against the RTL, lanes,
SRAMs and PLL compared at their pins, ``scan_en`` held at 0) proves the new netlist equal
to the new RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The same check of release 1.4.2's netlist against the new RTL ended with no answer
(exit 2): 343 registers found no partner, mostly those renamed by the change
(``beat_low``, ``vec``, ``mvd``, ``held_word`` and the tile queue). It proves nothing
either way, so the simulations above are the only comparison between the versions.

Timing at the gates
-------------------

The top's worst setup path in release 1.4.2 (+0.040 ns, routed) ended at
``u_axi_wr.beat_low[23]``. It ran from a write buffer's read data (5.62 ns after its
clock) through the word multiplexer and the enable's feedback gate (an ``o21ai``,
0.58 ns, whose slow output also raised the register's setup time to 0.44 ns). Each beat
word now has its own gate, enabled from ``return_valid`` and ``return_index`` through two
cells, and loads the read data with no feedback gate. Timed on the synthesized netlists
with ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - Write buffer read data to a beat register, arrival
     - 5.982 ns
     - 5.726 ns
   * - Same path, slack
     - +1.062 ns
     - +1.323 ns
   * - Cells after the macro
     - ``a22oi``, ``or2``, ``o21ai``
     - ``a22oi``, ``inv``

The clock-gating setup slack of every gate on the same netlist is 2.63 ns or more. The
least are the enables from ports, within their input budgets: ``axw_awready`` and
``axw_wready`` (2.63 ns), ``syn_valid`` (3.23 ns) and ``res_valid`` (3.95 ns). Every enable
from registers has 5.1 ns or more. In a layout the gate's clock arrives earlier than its
registers' by a leaf, about 0.3 ns, which these figures leave out.

Not run
-------

- No placement, clock tree or routing, so sign-off's timing, clock, power and layout
  checks were not run, and the power saving is an estimate.
- Gate-level simulation and sign-off's ``equiv``, ``rtl`` and crossings checks need a
  netlist of a layout and were not run. The settings copy in ``pic_ctrl`` is a listed
  qualified crossing, now behind a gate enabled from the request's synchronizer.
- The scan shift simulation, which needs a stitched netlist, and the lock check were
  not run.
- The top's clock-tree scripts copy no gates. The lane's pre-clock-tree step does that
  for its own gates, and the top's gates feed 14 to 164 registers each.
