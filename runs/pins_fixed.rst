Pins fixed from release 1.3
===========================

Up to release 1.3 the pin placer chose every pin's place in each build, within the
stretches that the pin constraint scripts gave each group, and the lane's pixel,
residual and miss buses moved by up to 50 um with the last outline. An ECO on metal
only needs pins that stay put. ``scripts/pin_freeze.py`` therefore took the pins of
release 1.3's placed lane and top once into ``flow/mc_lane/pins.csv`` and
``flow/ickworth_mc/pins.csv``. The placed and the routed DEFs of release 1.3 give the
same tables, and the pin check passes on both.

The flow now places every signal pin from its table in the floorplan, through
``FOOTPRINT_TCL`` (``flow/fixed_pins.tcl``), and the constraint scripts and the pin
placer's settings are gone. Run pins-1 built the lane to its routed views and the top to
placement from the frozen RTL on four threads, at commit 3ec4870.

What the stock flow does with it
--------------------------------

Three things did not go as the variable's name suggests:

- The IO placement step erases the floorplan's variables before it tests
  ``FOOTPRINT_TCL``, so it still calls the pin placer. Every pin is placed and FIRM by
  then, so the placer finds no pin to place and the DEF keeps the table's places,
  written FIXED.
- On this platform ``FOOTPRINT_TCL`` also loads the pad library's LEF, Liberty and GDS
  into every stage. The first lane run read them; ``LOAD_ADDITIONAL_FILES = 0`` keeps
  them out, and the placement did not change with them.
- With every pin placed, the stock step skips its placement without pins, on which the
  scan chains are stitched. ``flow/rough_place.tcl`` runs it as a hook with the stock
  arguments, so the chains are still stitched on a placement::

     scan: 0 ring and 5098 core flops in 4 chains
     All pins are placed. Skipping global placement without IOs

The hook's placement is not release 1.3's, because the placed pins draw the cells: its
wire length is 1,270,891 um against 1,244,306 um. A run that took the pins off for that
placement gave 1,091,205 um, also not release 1.3's, since that placement had the pin
constraints' regions to go by. We kept the placement that sees the pins, which is the
one that the chains then serve, and did not carry the other on.

Results
-------

Timing is the flow's own, at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - pins-1
   * - lane pins against ``flow/mc_lane/pins.csv``, placed and routed
     - PASS, 473 pins
     - PASS, 473 pins
   * - top pins against ``flow/ickworth_mc/pins.csv``, placed
     - PASS, 595 pins
     - PASS, 595 pins
   * - lane instances, placed
     - 26,655
     - 26,674
   * - lane legalized wire length (um)
     - 1,397,986
     - 1,384,166
   * - lane setup / hold, placed (ns)
     - +0.326 / +0.088
     - +0.334 / +0.110
   * - lane chains
     - 4, 1,273 to 1,275 flops
     - 4, 1,273 to 1,275 flops
   * - lane tree, after the tree builder (ns)
     - 1.406 to 1.459
     - 1.549 to 1.605
   * - lane mean register latency, extracted, slow (ns)
     - 1.463
     - 1.646
   * - lane setup / hold, routed (ns)
     - +0.058 / +0.037
     - +0.044 / +0.012
   * - lane route DRC
     - 0
     - 0
   * - top instances, placed
     - 19,584
     - 19,762
   * - top utilization, synthesized cells
     - 54.7%
     - 54.6%
   * - top setup / hold, placed, before the tree (ns)
     - -0.081 / -0.196
     - -0.253 / -0.194
   * - top chains
     - 16, 175 to 198 flops
     - 16, 175 to 198 flops

Both levels pass the floorplan check on their placed DEFs. A second build of pins-1
gave the same lane and top DEFs byte for byte. The lane's routed ECO found no failing
end. The lane took 28 s to synthesize and place (22 s to place alone) and 55 to 75 s
from placement to its routed views, and the top 27 s to synthesize and place.

The lane's tree is 0.14 ns longer on the new placement, with 1,289 buffers against
1,222, and the lane's hold margin in the flow fell to +0.012 ns. The figure stays within
the lane's 1.8 ns, but the top's synthesis reads the lane's latency through its budget
views, so the top changed too. Its worst setup path is the same as in release 1.3
(``u_syn_in.mb_count``), now -0.25 ns before the tree.

Not run
-------

The top was not routed, sign-off was not run at either level, and neither were the
clock check across both levels, flat timing or the lane budget check. Until they run,
the figures of release 1.3 in the documents stand for the layouts of that release only.
