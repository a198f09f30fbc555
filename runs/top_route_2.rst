Top from placement to routing, second pass
==========================================

The first routed top (record Top from placement to routing, whole sign-off in
record Top sign-off) missed two of the project's own checks: the clock skew
across both levels (0.820 ns at the slow corner, against 0.7) and flat setup
(-0.032 ns). Its global route also left about 7,800 tracks over capacity
before detailed routing cleared them. This pass found four causes and rebuilt
the top from synthesis on the routed lane. Run top-route-2 is the top of
commit ea683da, built by ``make -f flow/flow.mk top-final`` on four threads.

Causes
------

- The top balanced each lane's clock pin on the lane's latency taken midway
  between the extremes of its timing view, 1.48 ns at a sharp edge. Measured on
  the routed lane at the slew that the top's tap gives the pin, the mean is
  0.1 to 0.2 ns longer, so the lanes' registers came after the top's, and the
  flat checks, which count port budgets from the mean of both levels, saw the
  ports' clock 0.28 ns later than the top alone did.
- The SRAMs' clocks led the top's registers by 0.4 ns, and that lead adds to the
  lanes' own spread of about 0.2 ns above their mean.
- The platform's estimation settings leave every cut in the database at a small
  fraction of the kit's resistance (2 or 0.002 ohm against 20), and extraction
  takes each cut's resistance from the database. The flow's extracted timing was
  therefore about 0.07 ns better than sign-off's on long paths: the first
  candidate of this pass met an SRAM read path by +0.053 ns in the flow and
  missed it by -0.020 ns at sign-off, with identical wires.
- The ports are buffered after the strip regions are set, so global placement
  was free to leave port buffers over the lanes, and legalizing took many of
  them to the far strip. 169 nets had pins in both strips, most of them output
  paths of the west edge that climbed channel 0 or 1 and came back. They filled
  the channels, and the bands over the write-combining buffers overflowed too.

Fixes
-----

- ``flow/lane_latency.tcl`` measures the lane's mean latency to its registers on
  the routed lane (1.686 ns at the slow corner at a clock slew of 0.06 ns, 1.454
  to 1.854 ns) and the top's balance reads it.
- The SRAM clock lead is 0.3 ns.
- Every extraction in the flow sets the kit's cut resistances from the
  technology LEF first (``flow/cut_resistance.tcl``).
- ``strips_release.tcl`` moves each port buffer to its port before legalizing.
- The south strip is 72 rows (272.16 um) instead of 66, taking 22.68 um from the
  north strip, and the decoded picture's write buffer stands 300 um from the
  west edge instead of 120 um, so that the AXI masters' port registers have the
  strip's full height beside their pins. A study of 22 placements on the first
  pass's clock-tree database showed the bands over both write buffers as the
  rest of the overflow. Strip blockages, a 0.70 placement density and moving the
  buffer alone each did less (2,221 to 3,982 tracks), and lower reserves on
  Metal3 and Metal5 were not taken, since they hide overflow without cutting
  demand.

Result
------

.. list-table:: Global routing of the top (the router's final congestion report, summed over gcell edges)
   :header-rows: 1

   * - State
     - Horizontal
     - Vertical
     - Edges short of tracks
     - Die above 100%
     - Wirelength
   * - top-route-1, as signed off (commit e1fbe1f)
     - 3,646
     - 1,652
     - 423
     - 6.5%
     - 3.72 m
   * - latency, lead, cut resistances, port buffers (commit ab85f0e)
     - 2,725
     - 263
     - 185
     - 6.1%
     -
   * - and the 72-row strip (top-route-2)
     - 677
     - 40
     - 18
     - 4.8%
     - 3.47 m

Every gcell over capacity in top-route-2 lies in the south strip, in the bands
over the two write buffers (x 800 to 1100 um and 1600 to 1800 um). The north
strip and the channels have none, and 2 tracks lie within 300 um of the west
edge. Detailed routing went from 1,166 violations to none in six
iterations, and repaired 52 antenna nets. In top-route-2 69 nets have pins in
both strips, none of them a port's.

Timing in the flow's mode on extracted wires, now with the kit's cuts::

   route        setup wns slow -0.478   hold wns fast +0.069
   eco: clock_tap_south1 at 3.199 ns against the lanes' 3.057 ns, -1 buffers of 0.138 ns
   eco: 17 ports meet logic unbuffered, 6 failures of slack or limits
   eco: timing_1, 1014 cells new or resized, 1633 nets routed again
   eco: timing_2, 16 cells new or resized, 32 nets routed again
   final        setup wns slow +0.127   hold wns fast +0.052

On the candidate of commit ab85f0e, sign-off's own timing (``signoff run
--only parasitics,slack``) read +0.092 ns setup and +0.095 ns hold, against the
flow's +0.142 and +0.108, and the project's clock and flat checks across both
levels, on that layout and the signed-off lane:

.. list-table::
   :header-rows: 1

   * - Check (slow corner unless noted)
     - top-signoff-2
     - commit ab85f0e
   * - skew across both levels (0.7 ns)
     - 0.820 ns
     - 0.503 ns
   * - insertion from ``u_pll/CLKOUT`` (5.1 ns)
     - 3.306 ns
     - 3.301 ns
   * - ``clk_out`` against the port registers' mean (0.3 ns)
     - +0.007 ns
     - +0.040 ns
   * - flat setup, func
     - -0.032 ns
     - +0.097 ns
   * - flat hold, func, fast corner
     - not recorded
     - +0.072 ns

The whole sign-off of top-route-2 and the checks on it are in the record Clean
sign-off.

Open after this run
-------------------

- Global routing still leaves 627 tracks over capacity in the bands over the
  write buffers (18 gcell edges short of free tracks), and the flow lets it
  pass with ``-allow_congestion`` because detailed routing clears it.
- The lane's timing views are now written from parasitics with the kit's cuts,
  while the routed lane itself was mended by an ECO that read the platform's;
  its ECO round found nothing failing with the kit's cuts and kept the
  database.
