Lane hold margin at the caches
==============================

Release 1.3 signed off the lane with +0.037 ns of hold at the fast corner, into the
background cache's write data, although the flow repairs hold with a margin of 0.1 ns.
Run lane-hold-1 finds where the margin was lost and holds it in the ECO stage. The lane
was built with ``make -f flow/flow.mk lane-final`` and judged with sign-off's slack
check alone (``signoff run signoff/mc_lane.toml --only slack``).

The path
--------

Sign-off's worst hold path in both modes runs from a fill buffer register across the
lane to the east cache::

   Startpoint: u_fill_write.u_bg_buffer.lower[47]$_DFF_PN0_
   Endpoint: u_cache_bg.u_ram.u_macro
        142.7245    0.1547    0.1043    0.9235 v rebuffer5416/Y (sg13g2_inv_2)
                    0.0780    0.0010    1.0503 ^ u_cache_bg.u_ram.u_macro/A_DIN[15]
                    0.0245    0.0012    0.6749 ^ u_cache_bg.u_ram.u_macro/A_CLK
                              0.3001    1.0134   library hold time
                                        0.0369   slack (MET)

We timed the same path on the release's databases with the libraries that the flow and
sign-off both load at the fast corner (``sg13g2_stdcell_fast_1p32V_m40C`` and the
cache's ``fast_1p32V_m55C``). Loading one corner or both made no difference, and the
clock arrivals agree within 8 ps, so neither the libraries nor the clock latency
account for the loss. The wires do:

.. list-table::
   :header-rows: 1

   * - View of the path
     - Wires at the fast corner
     - Data at ``A_DIN[15]`` (ns)
     - Hold time (ns)
     - Slack (ns)
   * - hold repair at global route, the flow's last repair
     - global-route estimate from the platform's layer values, the same for both corners
     - 1.125
     - 0.289
     - +0.130
   * - final report of the stock flow
     - extracted, nominal capacitance read for both corners
     - 1.04
     - 0.30
     - +0.071
   * - ECO stage, before repair
     - extracted, capacitance scaled by 0.88
     - 1.052
     - 0.300
     - +0.037
   * - sign-off
     - extracted afresh, minimum RC
     - 1.050
     - 0.300
     - +0.037

Of the 0.093 ns between the global-route view and sign-off, 0.034 ns comes from the fast
corner being estimated on nominal wires, and 0.059 ns from the global route's estimate
against the wires as routed. Most of the difference lies in the 300 um net that
``rebuffer5416`` drives to the cache's pin edge (167 fF estimated, 138 fF extracted at
the fast corner), and in the gate before it. The global-route repair saw this path at
+0.130 ns, so it added nothing there, and stopped once its own worst end reached
+0.100 ns. The ECO stage was the first to see sign-off's figure, but it mended only
ends below zero, so the routed lane was kept as it was.

The fix
-------

The ECO stage (``flow/lane_eco.tcl``) now repairs hold up to the flow's own margin,
which it reads from ``HOLD_SLACK_MARGIN`` in the lane's settings. It starts whenever an
end holds under that margin at the fast corner. Setup is still mended only where it
fails. On the release 1.3 lane the hold repair found 109 ends under 0.1 ns in the
flow's mode. Sign-off had read 96 of them in func mode, 8 at the caches and most of the
rest on the fill, residual and block inputs. The repair inserted 580 hold buffers: 407
before register data inputs, 88 before scan inputs, 51 before cache inputs and 32 before
output ports. It resized 8 cells and routed 1,113 nets again with no router violation
and no antenna. The cell area rose from 635,961 to 640,267 um2. Two builds from the same
inputs gave identical DEF.

Figures
-------

Sign-off's slack check, release 1.3's lane against run lane-hold-1:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - func, slow
     - +0.163
     - +0.115
     - +0.316
     - +0.398
   * - func, fast
     - +0.608
     - +0.608
     - +0.037
     - +0.122
   * - shift, slow
     - +29.718
     - +29.670
     - +0.316
     - +0.398
   * - shift, fast
     - +30.163
     - +30.163
     - +0.037
     - +0.122

The worst hold at any cache pin is now +0.167 ns at the fast corner
(``u_cache_bg.u_ram.u_macro/A_ADDR[4]``), and ``A_DIN[15]`` has +0.189 ns. Slew,
capacitance and fanout stay inside their limits in the slack check's reports.

Setup lost 0.048 ns. The worst path is now the block input ``blk_valid`` into
``u_blk_queue.head[65]`` (+0.238 ns before). The repair put a hold buffer
(``hold8402``) right at that register's data pin for the hold path from
``blk_data[65]``, so the setup path through the same pin took its delay too.
Note that the ECO's own setup view reads +0.057 ns before and after, against sign-off's
+0.163 ns before, on ``u_win_walk.unit_col_high[3]``. The ECO times the flow's mode,
with ``scan_en`` free, and that difference was not looked into.

Not run
-------

Only the slack check ran. DRC, LVS, antennas, IR, electrical and the other checks of a
whole sign-off, the lane's views and budget check at the top, and the top itself were
not rerun on this lane. The top, which reads the lane's views, was not rebuilt.
