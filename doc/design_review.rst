Design review
=============

The plan was reviewed three times against the requirements by reviewers who had no
part in it. The first round found the fourteen faults below, each fixed in the
architecture before the specification was written. The second round added cases 15 to
19, which the specification settles. The third round reviewed the floorplan at 54%
(one strip along the south edge, lanes against the north edge) on its placed trial,
before it was routed, and added cases 20 to 24. Release 1.0 was then reviewed for what a
chip team needs before it accepts the hand-off (cases 25 to 28), and the changes of
release 1.1 (the lane's floorplan, its budgets and the grids' via stacks) were reviewed
against the requirements by a reviewer who had no part in them (cases 29 to 34). The
lane floorplan of release 1.2, with the caches turned at the side edges, had the same
review (cases 35 to 37), and so had the outline of release 1.3, derived again for that
plan (cases 38 to 43). The spare-cell plan and the plan for metal-only changes of
release 1.4 were reviewed before the first such change ran (cases 44 to 51). The power
plan of release 1.4.2 was reviewed before it was final (cases 52 to 63), and the clock and
floorplan plan of release 1.5, which builds its first two candidates, before that release's
layouts (cases 64 to 69). Each row names the test or run that shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Fill writes and lockstep reads shared single-port caches. A hit requested while
       a line pair was being written returned 11 to 23 cycles after the request,
       against 7.
     - high
     - Both caches alternate read and write slots in step; reads use read slots and
       fills write slots only.
     - Lane assertion of the 7-cycle hit rule in every bench run; bench run
       ``misses`` (fills and hits overlapping in one lane); lane pipeline model.
   * - 2
     - The 128-bit fill bus outran the 32-bit cache port: a second line to one lane
       wrote its first word 9 or more cycles after its beat.
     - high
     - One-line fill buffer per cache; the lane returns a credit per buffer; ``axi_rd``
       accepts a beat only with its lane's credit.
     - Assertions in ``axi_rd`` (beat to lane input in two edges) and in the lane (lane
       input to first write in two edges); bench run ``misses``; message model.
   * - 3
     - An 11x11 window dropped a column for 8 of 15 fractional phases, and the
       background sample added back was undefined at half-sample phases.
     - high
     - 12x12 luma window; the background sample is the one at the integer position.
     - Bench run ``phases`` (all 16 luma and 64 chroma phases against the reference
       model); model tests.
   * - 4
     - A ring reset alone could stop the clock or move the dividers under a running
       core; the core could leave reset before lock; a start could be lost or replayed.
     - high
     - PLL control resets only on a joint reset; core reset held by low LOCK; settings
       copied at start by request and acknowledge; a start waits for the core.
     - Bench runs ``ring_reset`` (inside ``ring_and_resets``), ``core_reset`` and ``start_in_reset``.
   * - 5
     - A core reset alone in mid-burst broke AXI: the slave still waited for W beats
       and returned R beats for cleared tracking.
     - high
     - ``core_rst_n`` is ARESETn of both AXI interfaces; the fabric and the bench's
       memory reset with it.
     - Bench run ``core_reset`` with reads and a write burst in flight.
   * - 6
     - ``clk_out`` left from the tree root while port budgets count from the port
       registers' mean arrival; outside blocks would miss hold at the fast corner.
     - high
     - ``clk_out`` is taken from a tree tap that arrives with the port registers' mean
       clock, within 300 ps.
     - Clock check across both levels on the final netlists and parasitics (record
       Release 1.0): ``clk_out`` within 0.002 ns of the port registers' mean at the slow
       corner and 0.003 ns at the fast corner.
   * - 7
     - A 160 um north strip left 196 horizontal tracks for at least 260 wires under
       the row store.
     - high
     - The north strip is gone: the row store stands on the south edge and the lanes
       against the north edge, so the 336.42 um south strip carries every bus of the top
       (record Floorplan at 54%).
     - Floorplan check script. Global route of the top after the clock tree (run
       top-route-3) leaves 228 tracks over capacity, all at the junction of the two
       write buffers, which detailed routing clears (open).
   * - 8
     - The motion-vector predictor lacked the top-left neighbour D, which stands in
       for C at the right edge, and the row store had already overwritten it.
     - medium
     - The previous slot's old words are kept in a register as D.
     - Bench runs ``workload`` (last column, second row) and ``mvpred`` against the model.
   * - 9
     - Scan chains ran from ring-clock flops into core-clock flops in shift mode with no
       lockup latch; hold failed by 1 to 2.5 ns.
     - medium
     - Ring flops head their top segments, followed by a lockup latch.
     - Whole sign-off of both levels in shift mode and the shift of every chain of the
       final netlists (record Release 1.0).
   * - 10
     - The west edge had 297 pin places on Metal3 for about 450 pins.
     - medium
     - West pins on Metal3 and Metal5 along the south strip's 336.42 um of the west
       edge; write-combining buffers at least 100 um east of the west edge.
     - Floorplan check script (pin sides and layers). Global route of the top (run
       top-route-3) leaves 2 tracks over capacity within 400 um of the west edge.
   * - 11
     - ``SAMPLES_PER_CYCLE`` above 2 cannot be fed by the read slots.
     - medium
     - Not taken (fix at 2): the parameter and its choice by cell count are the
       requirements'. The specification shows that throughput is bound by the read
       slots and derives the margin from them.
     - Bench run ``workload`` with ``FIGURE mb_cycles``.
   * - 12
     - Nothing cleared tags between pictures, and a picture's first reads could overtake
       the previous picture's last writes.
     - medium
     - Valid bits clear at picture start; a picture starts after all write responses
       of the previous one.
     - Bench run ``two_pictures``.
   * - 13
     - The residual router assumed eight rows for every block.
     - medium
     - The syntax carries the coded-block pattern; uncoded blocks are skipped and the
       lane adds zero.
     - Bench run ``skip_uncoded``.
   * - 14
     - Clock, reset and scan ports of the lane cannot be registered.
     - low
     - Registering is required of data ports only.
     - The lane's port budgets.
   * - 15
     - With one AXI ID per lane and one-line fill buffers, grouped misses (0000 1111 ...)
       kept RREADY low for idle lanes behind a busy one: 780 cycles a macroblock.
     - high
     - One AXI ID for all reads, in-order data, and a fill spacing of 20 cycles per lane
       at the arbiter, so that one lane's misses cannot take the channel in a group.
     - Bench runs ``misses`` and ``workload``; message model.
   * - 16
     - With one background base the background update could overwrite background tiles
       that later blocks of the same picture still read, so the prediction depended on
       lane choice and latency.
     - high
     - Separate bases for the background read and the update; a start whose output
       pictures overlap any other picture is rejected.
     - Bench checks of STATUS.REJECT; run ``two_pictures`` swaps the pictures between
       pictures.
   * - 17
     - A core reset alone left the residual (and syntax) stream misaligned for every later
       block, since the ports carry no block markers.
     - medium
     - The syntax and residual sources must be reset with ``core_rst_n`` and drop their
       queued data; written into the integration rules.
     - Bench run ``core_reset`` (sources reset with the core, picture restarted and
       checked).
   * - 18
     - The joint reset loaded new dividers while EN stayed high, and scan shift moved EN
       and the dividers.
     - high
     - EN resets to 0; the ring loads the default dividers while it is in reset and on
       its first cycle, before the first data frame that it can take, and sets EN four
       cycles later; the EN pin is held low while ``test_mode`` is high.
     - Assertion in ``cfg_regs`` (dividers static while EN is 1); PLL model flags a
       change while enabled; bench runs at power-up and ``ring_reset`` (inside ``ring_and_resets``), and the joint
       reset with a PLL write in the node's first transaction.
   * - 19
     - RREADY had to depend on the arriving beat's RID within the port budgets: 8.2 ns in a
       7.482 ns cycle.
     - high
     - One AXI ID; ``axi_rd`` queues the destination of each burst, so RREADY comes from
       a register.
     - Every bench run (read path); flow timing of the ``axr_`` ports.
   * - 20
     - The global route of the placed trial ran nine foreign nets through the PLL
       keep-out, in the opening that the routing blockage left in front of the PLL's
       pins on Metal2 and Metal3.
     - high
     - Metal2 is closed in the ring, and Metal3 keeps one slot a pin, the pin's height
       and a track either side.
     - Floorplan check of the routed top (PLL keep-out routing); run top-route-3.
   * - 21
     - 323 of lane 3's 471 pins stood over the PLL keep-out, and the band between the
       keep-out and the lane was the tightest area of the die (128% of what detailed
       routing can fill).
     - medium
     - The lane's block, fill and miss pins stand in its west 380 um, so lane 3's lie
       west of the keep-out.
     - Global route of the placed top (record Floorplan at 54%): no overflow east of
       x = 1,600 um.
   * - 22
     - At 91 rows the strip held 506,541 um2 of free rows, 52.5% for the top's cells,
       because the macros on the die's edge cut no rows below them.
     - medium
     - Strip of 89 rows and a lane two rows taller; die unchanged.
     - ``flow/floorplan_size.py`` and the floorplan check (55.1% for the placed top).
   * - 23
     - The channels kept rows, rails and via stacks of the core grid, which took about
       20 of the 82 vertical tracks a layer that the syntax and residual wires need.
     - low
     - No rows in the channels. One pair of TopMetal1 straps runs up each channel, with
       no via stack below it.
     - Floorplan check (syntax and residual pins over their channels); run top-route-3.
   * - 24
     - The lane's clock latency (1.64 to 2.09 ns at the slow corner) exceeds the
       architecture's first split of 1.8 ns for the lane's tree.
     - low
     - The split is only a plan: the limits are 5.1 ns of insertion and 0.7 ns of skew
       across both levels, which the flat clock check measures.
     - Clock check across both levels on the final netlists (record Release 1.0):
       insertion 3.329 ns, skew 0.518 ns.
   * - 25
     - The top drove 72 block and 11 fill bits into lane inputs up to 5.32 ns after the
       lane's mean clock, against the lane's input budget of 4.5 ns, and every lane bus
       had the same budget whatever the distance of its source. The lane was signed off
       in a context that the top did not give it.
     - high
     - Budgets by port group, derived from the routed top (specification, Lane budgets);
       the top's flow closes against budget views of the lane.
     - Budget check in ``make signoff`` on every pin of every lane copy, both modes and
       corners (record Release 1.1).
   * - 26
     - Every wire between the lane's south pins and its logic above the caches passed the
       cache level in two 106 um columns: 601 nets, and 5,488 tracks over capacity at
       global routing.
     - high
     - Caches against the north edge with every unit below them, corridors beside them,
       narrow via stacks under the lane's straps.
     - Global route of the lane after the tree: no overflow (record Lane floorplan from
       its data flow).
   * - 27
     - Global routing of the top left 228 tracks over capacity at the junction of the two
       write buffers.
     - medium
     - Narrow via stacks under the strip's straps; seven floorplan candidates at the
       junction did not help. 263 tracks stay over capacity along the strip, which
       detailed routing clears (open). Release 1.2 left 136 and release 1.3 279, most of
       them in the strap columns at the junction (record Outline for the side-cache lane).
     - Record Top junction; global route of the top of release 1.1; run top-outline-1.
   * - 28
     - Smaller findings: tool names in CI and a make target; a test of a build script; a
       generated case that no bench ran; a keep-out message that named Metal2 open; the
       top's power without the lanes' workload power; equivalence resting on random
       cycles for 128 and 47 points.
     - low
     - Presence check and step names in ``tools/``; the test and the case removed; the
       message says what is checked; the lane's power measured on its share of the
       workload; the points and their cause in the checks document.
     - CI; floorplan check's bad cases; lane sign-off's power on ``+test=workload``.
   * - 29
     - With the columns beside the caches empty, the lane's cells filled 58.8% of the rows
       left to them, against the starting utilization of 54%, while the plan still said
       54%.
     - high
     - Corridors of 30 um instead of empty columns (56.3%); the outline stays sized at
       54%, since a lane large enough for 54% after the corridors (about 31,000 um2 more
       rows) would take it over its 900,000 um2 goal and the die over 4,660,000 um2. The
       figure is listed as a miss of the starting 54%.
     - Floorplan check on the placed lane (utilization); global route without overflow.
   * - 30
     - The plan gave two lane latencies (1.27 ns in the specification, 1.8525 ns in the
       floorplan's clock section), and none of release 1.1's clock figures. Balanced to
       the old latency, a lane's registers would be clocked about 0.53 ns early.
     - medium
     - The lane latency is measured on each routed lane and read by the top's balance
       from the lane's views; the documents quote release 1.1's figures.
     - Flat clock check across both levels and budget check (record Release 1.1).
   * - 31
     - The static drop quoted was release 1.0's, though both grids changed.
     - low
     - Quoted from release 1.1's sign-off.
     - IR check and IR split (record Release 1.1).
   * - 32
     - ``blk_data``'s budget of 5.8 ns did not follow the stated rule from the release's own
       arrival (5.541 + 0.3 rounds to 5.9).
     - low
     - The rule is stated on the builds that set the budgets (latest 5.493 ns); the
       release's arrivals stay within the budgets without the margin.
     - Budget check.
   * - 33
     - The read side said a lane needs 15 line pairs a macroblock at worst; the throughput
       figures give 80 over four lanes, 20.
     - low
     - Corrected to 20 (27 possible).
     - Specification, Read side and Throughput.
   * - 34
     - The top's grid holds a strap pair at x = 42.50 and 49.34 um that its script does
       not ask for; the AXI port registers' rows depend on it.
     - low
     - Found in release 1.2: pdngen's last step adds the pair, because no pair of the
       pitch crosses the rows west of the decoded picture's write buffer. Without it 677
       cells lose VDD and 696 lose VSS, and sign-off's grid check fails. A pair asked for
       in the script runs the strip's whole height, and took the top's global route from
       136 to 319 tracks over and its setup to -0.367 ns, so the script finds the rows
       that no pair crosses and draws their pair only as tall as they are.
     - Sign-off's grid check of the top; records Release 1.2 and Top grid in the strip.
   * - 35
     - The plan's lane utilization rested on no stated cell area: with the
       specification's 413,969 um2 the side plan's 777,322 um2 of rows give 53.26%, and
       the band needs 752,671 to 766,609 um2. A pin-edge halo of 30 um would put the lane
       at 54.46%.
     - high
     - The plan now gives the release 1.1 cells (417,876 um2, 53.8%). The wider halo is
       not taken: the congestion map shows the gcells in front of the pin edges the least
       loaded in the lane, and detailed routing reached every turned pin with no
       violation. Release 1.3 derives the outline again for the side plan, and the lane
       stands at 54.2% (Ickworth-MC specification, Sizes).
     - Floorplan check on the placed lane (utilization); records Lane caches at the side
       edges and Outline for the side-cache lane.
   * - 36
     - The plan said 389 um of rows lie between the caches; rows stop 10 um short of
       each, so they run from x = 130.08 to 498.72 um, 368.64 um.
     - low
     - Corrected.
     - Floorplan, Caches.
   * - 37
     - In the cache band the rails between the caches are fed from one side, from their
       last strap to their ends, so the worst rail drop there is larger than the lane's
       usual one.
     - low
     - Confirmed on VSS in release 1.2: sign-off's worst VSS node of the lane was at
       (140.3, 1274.2) um, 0.218% against the lane's share of 1%. No strap is added,
       since the drop is a fifth of the share. The distances first given here were wrong
       (case 41).
     - Sign-off's IR check of the lane (run lane-side-1).
   * - 38
     - The specification said that a lane two sites narrower takes the top over the
       ceiling. At 627.84 x 1409.94 um both levels stay in the band (lane 54.52%, top
       54.99%); four sites take the top to 55.08%.
     - low
     - Corrected in the specification (Sizes). The derived width stands, since two sites
       less leave the top 0.01 points under the ceiling.
     - ``scripts/test_floorplan_size.py`` (narrower lanes).
   * - 39
     - The paragraph on a strip of 90 rows stated the keep-out rule as 30 um west of the
       keep-out (a die of 2,621.28 um), where the macro script asks only that the row
       store end at its west edge (2,620.80 um), and gave the 628.80 um lane's figures
       (9,900 um2, 53.8%) for the derived one (9,989 um2, 53.64%).
     - low
     - Corrected. The best 90-row outline stays at 54.1%, 0.4 points from the middle.
     - ``scripts/test_floorplan_size.py`` (keep-out limit).
   * - 40
     - The floorplan document said that it describes release 1.3, but its lane IR,
       latency, utilization, clock arrivals, lane places and top strap pitch were still
       those of release 1.2.
     - low
     - Brought up to the release run's figures.
     - Record Release 1.3.
   * - 41
     - Case 37 gave the one-sided rails as 82.9 and 81.8 um against at most 50 um
       elsewhere. The side-edge rails run 62.0 um (west) and 66.8 um (east) from the
       nearest VDD strap, and in the cache band the rails run 87.7 um from the VSS strap at
       412.96 um to their end at 500.64 um. The lane's worst VDD node is now on the east
       edge, at (622.06, 543.90) um.
     - low
     - The drops stay far inside the share: 0.198% on ``VDD`` and 0.168% on ``VSS``. No
       strap is added.
     - Sign-off's IR check of the lane (run lane-outline-1).
   * - 42
     - Hold into the caches is the lane's worst at the fast corner: 0.037 ns at the
       background cache's ``A_DIN[15]`` and 0.066 ns at the reference cache, against
       0.053 and 0.128 ns in release 1.2, both under the flow's hold margin of 0.1 ns.
     - low
     - Release 1.4 found the cause: the last hold repair before routing times the fast
       corner on estimated wires, 0.09 ns kinder than the extracted ones on this path,
       and the lane's ECO mended only failing ends. The ECO now holds hold to the flow's
       margin of 0.1 ns on the extracted wires (record Lane hold margin at the caches).
     - Sign-off's slack check of the lane (runs lane-hold-1 and release 1.4).
   * - 43
     - The lane's clock root inverter now stands 149 um from the ``clk`` pin (9 um in
       release 1.2), which raises the pin's capacitance in the lane's slow timing view
       from 23.7 to 42.9 fF, while the lane's latency figures assume a slew of 0.06 ns
       at the pin.
     - low
     - The top's tap drives the new load: its slew at each lane's ``clk`` pin stays
       0.06 ns in the ECO's report, and the clock check reads the arrivals across both
       levels flat.
     - Clock check across both levels; sign-off's electrical check of the top.
   * - 44
     - The spares' tie cells carried the names of their tie nets (``spare_0_0_hi0`` for
       both). The netlist reader refused the final netlists ("Cannot add cell"), so
       sign-off's equivalence, RTL, structure and gate-level checks ended in error at
       both levels.
     - high
     - The tie cells are named ``tielo0`` to ``tiehi0`` and the nets keep ``lo0`` to
       ``hi0`` (specification, Spare cells).
     - Sign-off's structure, equiv, rtl and gatesim checks of both levels with the
       spares; release 1.4.
   * - 45
     - The lane's clock tree leaves no room for a new flop: 378 of its 381 leaves drive
       eight sinks, the fanout limit, and the nearest leaf with room is a median 412 um
       from a spare group. A metal-only change that adds a lane flop would break the
       fanout limit or need a clock wire of hundreds of um. At the top, 16 groups are
       over 100 um from such a leaf.
     - high for a lane change
     - The lane's tree takes seven sinks a leaf, so every leaf has room for one more
       (all 914 leaves of release 1.4 drive one to seven). The top's tree keeps eight:
       with seven its clock came 0.14 ns later and the AXI outputs missed setup by up
       to 1.5 ns. A ring-clock leaf with seven sinks stands 39 um from the group beside
       the top's register block; at other places in the top a new flop may find no
       leaf with room nearby, which is listed as open.
     - Count of the lane's leaves on its routed DEF (release 1.4); the ECO report of
       release 1.4.1.
   * - 46
     - A new net cannot take an antenna diode, since the change adds no cell and the
       groups hold none. The read leg of START_LOST needs a net of about 290 um into a
       gate of 0.2262 um2: a ratio of 256 on Metal3 against 200.
     - medium
     - The ECO takes the nearest spares so that its nets stay short, and the router may
       change layers. Sign-off's antenna check of the changed top decides it.
     - Sign-off's antenna check, release 1.4.1.
   * - 47
     - The check that the rebuilt base equals the release had nothing committed to
       compare with, so from a clean checkout it could not run.
     - medium
     - The release record commits the SHA-256 of each level's release DEF, and the
       base's rebuild compares its DEFs with them.
     - The base rebuild in release 1.4.1's ``make signoff``.
   * - 48
     - The plan said no row point stands more than 100 um from a group. Between the two
       write-combining buffers (x = 813 to 853 um) the strip's rows are up to 166 um from
       one, with ``u_clk_rst.lock_lost`` and the core reset synchronizer among them.
     - low
     - The statement is corrected; the lane's worst is 82 um.
     - Review count on the top's DEF.
   * - 49
     - The group's flops have Q alone, so an AOI21 or OAI21 cannot make a sticky bit's
       next state in one cell. START_LOST takes nine gates and the flop of one group,
       both inverters among them.
     - low
     - The table says so. START_LOST took nine gates from three groups and one flop,
       since each group has one NAND2 and one OAI21.
     - The ECO report of release 1.4.1.
   * - 50
     - The four-state reset simulation runs on the synthesized netlists, so it never
       sees the patch, and a patch flop without its reset would not show there.
     - low
     - Sign-off's equivalence check compares resets register by register, so the patch
       flop's reset is proved against the changed RTL's.
     - Sign-off's equiv check of release 1.4.1.
   * - 51
     - The standard-cell areas behind the spares' share (531,917 and 376,602 um2) could
       not be repeated from the release 1.3 layouts.
     - low
     - The share is counted on the layouts with spares, by a stated rule: 3.4% and 3.3%.
     - Specification, Spare cells.
   * - 52
     - Reset released while the idle gate is closed. ``busy`` reset to 0 and the top's
       valids are 0 in reset, so the first edge after reset never reached the lane, its
       ready registers stayed low and the dispatcher found no lane: every lane hung after
       every core reset and every loss of lock.
     - high
     - ``busy`` resets to 1, so the first edge always reaches the lane and ``busy`` then
       falls by itself (specification, Power).
     - ``idle_lane_tb`` run ``reset_idle`` (resets released with no valid for 3 to 13
       edges, in idle stretches and in traffic, then a descriptor) and the bound check
       ``idle_outputs``, which ``busy_reset_low.patch`` fails (``make idle-bench``,
       ``make idle-bad``). Power job: the top's ``core_reset`` and ``start_in_reset`` runs.
   * - 53
     - A lane woken for one edge only. ``busy`` registered the units' present state, so
       after a descriptor taken at edge k + 1 it was still 0 and edge k + 2 was gated. An
       uncoded block waited for the lane's next descriptor, and the last one of a picture
       never gave its words.
     - high
     - ``busy`` takes the units' next state, so a transfer at an edge keeps the gate open
       from the next edge.
     - ``idle_lane_tb`` run ``one_block`` (single uncoded descriptors into an idle lane,
       first word at the interface's time) and the bound checks ``transfer`` and ``wake``,
       which ``enable_without_blk_valid.patch`` and ``busy_present_state.patch`` fail;
       ``idle_lane_tb`` run ``paced``.
   * - 54
     - ``u_fill_write.write_slot`` toggles at every edge. After an odd-length gated
       stretch the caches' slot phase was inverted, every fill word and credit moved by a
       cycle, and the lane bench, which counts slots from edge parity, failed.
     - high
     - ``write_slot`` runs on a branch of its own behind a gate whose enable is tied high,
       at the gated tree's depth. ``row_assemble``, which loads the caches' outputs at every
       edge, holds only if a macro keeps its output while not enabled.
     - The bound check ``write_slot`` in ``idle_lane_tb`` run ``stretches`` (closed
       stretches of 1 to 14 edges) and in every lane bench run on the gated RTL, which
       ``write_slot_on_lane_clk.patch`` fails; the outputs compared with an ungated lane.
       Power job: the lane bench on the gated netlist, and a check on the gated registers
       themselves.
   * - 55
     - The lane's pre-clock-tree script copies every clock gate for each group of 16
       sinks, which would make 256 copies of the root gate at leaf level and leave the
       tree above them running, taking the idle gate's saving from 36 to about 19 mW.
     - high
     - The root gate is left out of the script by name, and the tree is built below it.
     - Power job: 176 gate copies plus one root gate on the routed lane DEF, and the
       breakdown's lane clock-tree row on the paced run.
   * - 56
     - The idle gate's enable margin was given as 2.4 ns without the clock's lead at the
       root. With the lane's 1.5 ns and the gate's 0.2 ns it is 0.76 ns for
       ``fill_valid`` and 0.96 ns for ``blk_valid``, of which the gate's setup takes up
       to 0.26 ns, and a missed enable would lose a transfer silently.
     - medium
     - The plan gives the margins from measured latencies and lowers the two budgets if
       the lane cannot close with them.
     - Power job: sign-off's clock-gating checks at the root gate, func, slow and fast,
       and the budget check on every lane copy.
   * - 57
     - Twelve sinks a leaf break the kit's fanout limit of 8, which the clock scripts hold,
       and take away the room for a spare flop (case 45). At eight the lane saves 114 of
       914 leaves, about 0.4 mW, not 3 to 5 mW.
     - medium
     - The candidate is limited to eight sinks with that estimate, and we keep seven for
       the spare flops.
     - None: the leaves stay as they are.
   * - 58
     - Candidate 1 listed no clock or view cost, though about half of a lane's sinks move
       by a gate's delay. In release 1.4 a 0.04 ns shift of the lane's mean latency took
       the top's setup from +0.446 to +0.043 ns.
     - medium
     - The plan lists the new views, lane latency, taps, ``clk_out`` balance and lane
       budgets for it.
     - Power job: the flat clock check, the lane budget check and flat timing.
   * - 59
     - The idle gate's estimate came from the top's run (40.2% quiet), but the subsystem's
       figure counts four times the lane bench's run, whose quiet share was not measured.
     - medium
     - The lane bench's paced run gets its own probe: 24.8% quiet in 358 stretches. The
       plan gives both estimates.
     - The record "Power breakdown", lane bench table (``make power-breakdown``).
   * - 60
     - A later figure could not be tied to its layouts: the record named only the commit
       at run time, and release 1.4.1's DEF hashes were committed nowhere.
     - medium
     - The record's header gives each DEF's SHA-256, and ``make power-breakdown`` fails
       unless they are those of the release that it describes, which the Makefile names.
     - ``scripts/test_power_breakdown.py``: a foreign DEF fails; the record's header.
   * - 61
     - The idle gate's saving after candidate 1 kept the newly gated registers' power,
       which is as idle as the rest. It is about 17 mW, not 19.
     - low
     - Corrected. The order of the candidates stands.
     - None (arithmetic).
   * - 62
     - Candidate 1's gates were counted at 16 registers each and 2,600 um2. The flow's
       copies give 11.7 registers a gate, so about 225 gates, 6,940 um2 and 1.17 mW a lane,
       and 10.2 mW saved a lane. The 0.58 uW a register comes from gates open in at most
       4.1% of cycles.
     - low
     - Corrected. The enable duty of each group is not measured, since synthesis makes
       the groups, and the plan says those registers will keep more of their clock.
     - The record "Power breakdown", clock gates by kind and the inferred gates by unit,
       from the ``GCLK`` toggles of the paced run in sign-off's activity.
   * - 63
     - Figures in the plan (the enable registers' change rate, the leaves and the clock
       cells) stood in no record, and the Liberty note of the idle gate left out the arc
       from ``rst_n``.
     - low
     - The record now holds them, and the plan names the ``rst_n`` arc.
     - The record "Power breakdown"; the lane's views in the power job.
   * - 64
     - ``clk_out`` against gated port registers. About 460 of the top's port register bits
       sit behind the top's new gates, 0.3 to 0.4 ns after every ungated net. Joined to a
       gated net, ``clk_out`` would stop whenever that group is idle; joined to an ungated
       one, it would lead the port registers' mean by more than 0.3 ns.
     - high
     - The balance step never joins ``clk_out`` or an SRAM to a net behind a gate, and counts
       the registers behind a gate, with the gate's delay, into its tap's mean. The gates'
       clock pins move up their taps' trees so that their registers arrive with the ungated
       ones (case 67).
     - Own clock check across both levels (``clk_out`` against the port registers' mean);
       sign-off's port skew check.
   * - 65
     - ``write_slot``'s branch not at the tree's depth: the slot gate at the ``clk`` pin
       would clock ``write_slot`` about 1.4 ns before the lane's other registers, against
       0.7 ns of skew, and its paths would miss hold.
     - high
     - No change needed: the tree builder builds the tree from ``clk`` to both gates and
       balances them. On the first routed gated lane the slot gate's clock pin sees the
       clock at 1.435 ns and ``write_slot`` at 1.773 ns, inside the lane's 1.610 to 1.798 ns.
       ``write_slot`` counts among the lane's registers in every clock check.
     - Lane latency file (least and latest arrival); own clock check; sign-off's timing at
       both corners.
   * - 66
     - The idle gate's enable margins were stale: with the trial's latency, ``fill_valid``
       keeps 0.48 ns and ``blk_valid`` 0.68 ns before the gate's setup, not 0.76 and 0.96 ns.
     - medium
     - Measured on the routed lane: the clock-gating check from ``fill_valid`` to the idle
       gate holds +0.292 ns at the slow corner after repair placed a strong buffer at the
       pin. The budgets stay; they would come down if the check failed.
     - Sign-off's timing of the lane at both corners (clock-gating checks); lane budget
       check on every copy.
   * - 67
     - Gated sinks against the top's taps and the 0.7 ns of skew: with each top gate at
       leaf level, its registers arrive 0.4 ns after the ungated ones (2.668 to 3.392 ns on the
       first routed top), and the subsystem's skew would exceed 0.7 ns.
     - medium
     - After the tree, each gate's clock pin moves to the upright net of its tap's tree from
       which its own registers arrive nearest the tap's ungated registers; tree cells left
       without a load go. The top's registers then spread 2.661 to 3.316 ns.
     - Own clock check across both levels; sign-off's clock checks.
   * - 68
     - Scan shift hold across gate levels: chains stitched by location mix ungated flops and
       flops behind gates, and a short link into a later flop could miss hold in shift.
     - medium
     - Shift is timed in sign-off at both corners with the flow's hold repair, which sees the
       shift paths since ``scan_en`` is free in the flow's constraints.
     - Sign-off's shift-mode hold at both levels; scan shift simulation through every chain.
   * - 69
     - The case for leaving the utilization band did not cover the west gap: with the
       decoded picture's buffer 20 um from the west edge instead of 100 um, a die of
       2,557.9 x 1,689.7 um would hold both levels near 54.5%.
     - medium
     - The west edge carries 416 AXI and ring pins from y = 1.7 to 324 um, about 190 of them
       beside the buffer's 137 um. A 20 um column (10 um of it halo) leaves about 40
       vertical tracks a layer for them, and the pins keep their side and order. The outline
       stays, and the utilization row stays pending with its figures (lane 49.6%). The
       figures of the plan were corrected (cells fall 8.5%).
     - Floorplan check (pending row); specification, Sizes.
