Lane floorplan from its data flow
=================================

Runs lane-fp-1 to lane-fp-19 judged floorplans of the lane at global routing after the
clock tree, from the frozen netlist, each by ``make -f flow/flow.mk lane-grt`` on four
threads in a copy of the repository with only the floorplan scripts changed.
lane-fp-15 was committed first (commit a3daca3); lane-fp-17, with corridors of 30 um in
place of empty columns, replaced it.

Cause
-----

In release 1.0 the two caches stood centred in the lower part of the lane, 64 to
383 um above the south edge, with their pin edges facing a shared band. Every pin of
the lane is on its south edge, so every wire between a pin and the 1,040 um of logic
above the caches passed the cache level in one of the two 106 um columns beside them.
``flow/cache_crossings.py`` counts the nets of the placed lane that have pins on both
sides of a cache's level: 601. Global routing after the tree left 5,440 tracks over
capacity, most of them in those columns (lane-route-3: 5,488).

The data flow runs from the pins to the caches and back: blocks and fills come in at
the south edge, the tag store and the read pipe feed the caches, and the filter,
reconstruction and pixel output return to the pins. Nothing needs to stand beyond the
caches. So the caches go against the north edge, both with their pins facing south,
and all logic lies between them and the pins. Only the far cache's own nets then pass
the near cache.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Nets across a cache level
     - Overflow after the tree (tracks)
     - Setup WNS at global route (ns)
     - Utilization
   * - lane-route-3
     - release 1.0: caches in the lower part, shared band
     - 601
     - 5,440
     - +0.133
     - 54.3%
   * - lane-fp-1
     - caches against the north edge with a shared band between them (far cache R0,
       near cache MX)
     - 346
     - 1,622
     - +0.080
     - 53.9%
   * - lane-fp-2
     - both caches against the north edge, pins south, 40 um channel blocked
     - 177
     - 170
     - +0.400
     - 54.5%
   * - lane-fp-3
     - as lane-fp-2, channel open to cells
     - 186
     - 375
     - +0.441
     - 53.9%
   * - lane-fp-4
     - as lane-fp-2, TopMetal1 strap pairs 100 um apart
     - 170
     - 17
     - +0.413
     - 54.5%
   * - lane-fp-5
     - as lane-fp-4, cells at 30% density in the columns beside the caches
     - 186
     - 16
     - +0.347
     - 54.5%
   * - lane-fp-6
     - as lane-fp-4, placement density 0.56
     - 170
     - 17
     - +0.413
     - 54.5%
   * - lane-fp-7
     - as lane-fp-4, cells at 40% density at the near cache's lower corners
     - 196
     - 31
     - +0.352
     - 54.5%
   * - lane-fp-8
     - as lane-fp-2, two-column via stacks under the TopMetal1 straps
     - 171
     - 8
     - +0.508
     - 54.5%
   * - lane-fp-9
     - lane-fp-4 and lane-fp-8 together
     - 175
     - 6
     - +0.514
     - 54.5%
   * - lane-fp-10
     - lane-fp-8 with the far cache's ties fenced into the channel
     - 172
     - 24
     - +0.289
     - 53.9%
   * - lane-fp-11
     - lane-fp-9 with the far cache's ties fenced into the channel
     - 169
     - 7
     - -0.085
     - 53.9%
   * - lane-fp-12
     - as lane-fp-11, no cells in the columns beside the near cache
     - 368
     - 1
     - +0.394
     - 55.9%
   * - lane-fp-13
     - as lane-fp-12, columns 30 um further down
     - 341
     - 1
     - +0.548
     - 56.3%
   * - lane-fp-14
     - a failed run: TopMetal1 straps 2 um wide; the Metal5 straps over the caches found
       no via to them and the grid check stopped placement
     - 174
     - not reached
     - not reached
     - 
   * - lane-fp-15
     - as lane-fp-12, no cells in the columns beside either cache
     - 76
     - 0
     - +0.595
     - 58.2%
   * - lane-fp-16
     - as lane-fp-15, but only a corridor of 20 um beside each cache without cells
     - 159
     - 6
     - +0.227
     - 55.8%
   * - lane-fp-17
     - corridors of 30 um
     - 183
     - 0
     - +0.294
     - 56.3%
   * - lane-fp-18
     - corridors of 40 um
     - 188
     - 0
     - 
     - 56.7%
   * - lane-fp-19
     - corridors of 60 um
     - 120
     - 0
     - 
     - 57.6%

Overflow is the total of the global router's final congestion report; utilization is
the floorplan check's, synthesized cells over the rows left to them. Fifteen runs are
more than three attempts, but each changed one thing that the last run's congestion
report pointed at.

What each step showed
---------------------

- With the caches at the north edge the crossings fell from 601 to 177, and the
  overflow from 5,440 to 170 tracks, in the columns beside the near cache. Those
  columns hold cells, whose own pins share the vertical tracks with the far cache's
  wires. The shared band (lane-fp-1) kept the tag store and the read pipe beyond the
  near cache, so their buses to the logic below still crossed it.
- The congestion report gave a vertical capacity of 8 tracks in the gcells under each
  TopMetal1 strap, against 20 elsewhere. Each strap drops a via stack to every Metal1
  rail, and a stack of full-width vias takes every vertical track under the strap's
  4 um. Pairs 100 um apart (lane-fp-4) and via stacks two cuts wide (lane-fp-8) each
  cut the overflow by an order of magnitude. Together (lane-fp-9) they give back a fifth of
  the vertical tracks on Metal2 and Metal4 (124,293 to 148,863 on Metal2).
- The rest sat at the near cache's two lower corners, where the columns open into the
  logic. Partial blockages only moved it (lane-fp-5, 7), and a lower placement density
  changed nothing (lane-fp-6).
- The far cache's 110 tie cells stood below the near cache until they were fenced into
  the channel. Emptying the columns beside the near cache (lane-fp-12) took the
  overflow to one track. It also drew 300 more nets across the near cache, from cells
  that the placer then put beside the far cache. Emptying the columns beside both caches
  (lane-fp-15) leaves only the far cache's 76 live nets across the near one, and no
  overflow.

Corridors in place of empty columns
-----------------------------------

lane-fp-15 left 59,000 um2 of the lane's rows to wires alone, so the synthesized cells
filled 58.8% of the rows left to them, against the specification's starting 54%. It also
left no place for a buffer on the far cache's nets: in the first sign-off of the rebuilt
lane, the far cache's ``A_DIN[16]`` and ``A_DIN[20]`` saw a slew of 0.675 ns against the
SRAM's 0.595 ns, at the end of 300 um of wire from a driver below the near cache. Runs
lane-fp-16 to lane-fp-19 keep only a corridor beside each cache free of cells and give
the rest of each column back (these four ran with the lane's new budgets, so their cell
area is 417,876 um2). A corridor of 30 um is the narrowest without overflow.

Committed floorplan
-------------------

lane-fp-17, in ``flow/mc_lane/macros.tcl`` and ``flow/mc_lane/pdn.tcl``: both caches
centred against the north edge in R0, the far one (``u_cache_bg``) at the top, a 40 um
channel fenced for its ties, a corridor of 30 um without cells beside each cache from
10 um below the near cache to the core's top, and TopMetal1 strap pairs every 100 um with
two-column via stacks. The outline is unchanged and still sized at 54% (see the
specification, Sizes). The corridors and the channel take about 28,000 um2 of the rows,
so the synthesized cells fill 56.3% of the rows left to them (floorplan check on the
placed lane), inside the check's window of 54 to 60% but over the starting 54%.

The lane's clock latency fell with it, since the tree no longer climbs past the caches:
1.31 to 1.59 ns at the slow corner in the first full build and 1.20 to 1.45 ns with the
new budgets, against 1.69 to 2.00 ns in release 1.0.

Not checked here: the placer's result depends on the netlist and constraints, so each
rebuild of the lane (as with the new budgets) is judged again by its own global route.
