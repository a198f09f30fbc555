Setup lost between the clock tree and the route at the top
==========================================================

Release 1.4's top had +0.244 ns of setup after the clock tree and +0.043 ns at
sign-off (func, slow corner), so about 0.2 ns went between the two. The 0.4 ns
quoted elsewhere is the fall from release 1.3 (+0.446 ns) to release 1.4, not a
loss inside one build. Before the ECO the routed top read -0.375 ns, at
``u_miss_arb.mreq_data[*]``, which the ECO mended, so the ECO's result sets the
release's figure and its worst path is ``u_axi_wr.beat_low[23]``.

We timed the base's databases (commit 57946a7) in the layout tool, each with the
flow's constraints, propagated clocks and the parasitics of its stage: the
placement estimate at ``4_cts``, the global route's at ``5_1_grt``, and the
flow's extraction at ``5_route`` and ``6_final``. The WNS figures equal the
flow's reports (+0.244, -0.375 and +0.032 ns), and the global route reads
+0.140 ns.

Cause
-----

The path starts at the background picture's write buffer. ``B_DOUT[23]`` leaves
the buffer at x = 1422 um and the register stands at x = 87 um, beside the west
AXI pins, so the read data cross 1.33 mm of the strip through two inverters, the
beat multiplexer (``sg13g2_a22oi_1``), a buffer with five loads and an
``sg13g2_o21ai_1``:

.. list-table:: ``u_axi_wr.beat_low[23]``, slow corner (ns; pF for loads)
   :header-rows: 1

   * - Element
     - Clock tree
     - Global route
     - Routed
     - Final
   * - Buffer clock ``B_CLK`` (launch)
     - 2.450
     - 2.606
     - 2.697
     - 2.577
   * - Buffer read, clock to ``B_DOUT``
     - 5.587
     - 5.614
     - 5.619
     - 5.619
   * - Inverters (``rebuffer5462``, ``rebuffer5463``) and wires
     - 0.181
     - 0.183
     - 0.187
     - 0.185
   * - Wire to the multiplexer (load 0.111 / 0.159 / 0.193 / 0.187)
     - 0.067
     - 0.071
     - 0.088
     - 0.087
   * - Multiplexer
     - 0.177
     - 0.197
     - 0.207
     - 0.206
   * - Buffer ``rebuffer3920`` (load 0.155 / 0.156 / 0.230 / 0.232)
     - 0.210
     - 0.228
     - 0.237
     - 0.237
   * - Wire to the gate
     - 0.112
     - 0.060
     - 0.117
     - 0.118
   * - ``_23015_`` (o21ai_1, load 0.011 / 0.018 / 0.021 / 0.023)
     - 0.300
     - 0.349
     - 0.439
     - 0.460
   * - Slew at D
     - 0.219
     - 0.313
     - 0.380
     - 0.398
   * - Setup time
     - 0.377
     - 0.408
     - 0.431
     - 0.437
   * - Register clock (capture, early)
     - 2.447
     - 2.660
     - 2.706
     - 2.588
   * - Clock reconvergence credit
     - 0.092
     - 0.101
     - 0.109
     - 0.109
   * - Slack
     - +0.339
     - +0.307
     - +0.052
     - +0.032

Of the 0.307 ns lost from the tree to the final layout:

- The data path from ``B_DOUT`` to D took 0.247 ns more (1.048 to 1.295 ns) and
  the setup time 0.060 ns more. Of that, 0.160 ns is the ``o21ai_1`` at the end
  and 0.060 ns the setup time that its slew costs: its output wire was estimated
  at 46 um (11 fF) and routed at 75 um (23 fF), after the repair at global route
  moved the gate 21 um away. The long nets came out longer than their
  estimates: ``net5463`` routed 727 um for 607 um of bounding box, and the
  buffer's net 975 um for 787 um, and their loads grew by 70% and 50%.
- The buffer's read took 0.032 ns more with the heavier wire on ``B_DOUT``.
- The clock cost nothing: the launch at ``B_CLK`` came 0.127 ns later and the
  capture 0.141 ns later, with 0.017 ns more reconvergence credit, a net gain of
  0.031 ns. The buffer's clock leads the capture register by about 0.24 ns at
  each stage, as the SRAM lead of 0.3 ns intends.
- No buffer was added or removed on the path after the tree. The repair at
  global route resized the first inverter and swapped the gate's inputs, and the
  ECO changed nothing on it, since it mends only failing ends.

Both write buffers feed this multiplexer, and the decoded picture's buffer
starts 100 um from the west edge, so only the background buffer's bits travel
this far. The other ``beat_low`` ends lost less: the ten worst read +0.25 to
+0.34 ns after the tree and +0.03 to +0.25 ns at the final layout, with
``beat_low[28]`` going from +0.26 to +0.13 ns and ``beat_low[17]`` from +0.27
to +0.18 ns.

Fix
---

The loss is the strip's length, not the tree. Two changes follow for the new
outline, neither tried here:

- The return multiplexer and ``beat_low`` registers should stand near the
  junction of the two buffers, where both read ports are within about 700 um,
  and the 128-bit W register (``axw_wdata``), which has time to spare, should
  carry the data to the west pins. A placement guide on the ``u_axi_wr.beat_*``
  registers over the junction, found from the two buffers by query, does that.
- A wire over 500 um on this path should leave the gate that drives it with a
  buffer, not an ``o21ai_1``. The repair at global route should run with a
  margin on these ends, or the flow should set a maximum wire length for
  ``u_axi_wr`` nets, so that the estimate does not leave a weak gate on a wire
  that routing lengthens by a quarter.

Not run
-------

- Neither fix was built, and no run was routed in detail.
- The ``mreq_data`` path that failed before the ECO (-0.375 ns) was not broken
  down.
