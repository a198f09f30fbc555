Release 1.4.1
=============

Release 1.4.1 adds STATUS bit 8, START_LOST, to the top as a change in the metal layers
alone of release 1.4 (specification, Metal-only changes and RTL freeze; interface
document, Registers). The lane does not change.

``make signoff SIGNOFF_JOBS="8 --record"`` ran from a fresh clone of commit b75b14a
beside the locked limits, with ``build/`` empty, and ended with exit 0 in 45 minutes:
SIGNOFF PASS at both levels, the frozen check holding the top to release 1.4's routed
top, and every own check passing. ``make handoff`` then built the 44 hand-off files with flat timing
passing. The tag ``v1.4.1`` marks that commit, and CI passed on it from a fresh clone
with an empty HOME in 13 minutes.

The change
----------

A start written while one is pending is still ignored, and the pending start and its
snapshot are kept, but the sticky bit START_LOST now records it. Writing 1 to bit 8
clears it, and it resets with the ring as REJECT does. CTRL reads as before. The RTL
change is seven lines in ``cfg_regs``.

The top testbench checks it in two runs, since the bench already has the twelve runs
that sign-off allows. In ``two_pictures`` a second start, written after the settings
are rewritten while picture 1's start waits, sets START_LOST and leaves CTRL,
START_PENDING and the snapshot as they were (picture 1 runs from its own snapshot), and
writing 1 clears it. In ``start_in_reset`` a ring reset alone clears it. With
``cfg_regs`` of release 1.4 and the same seed both runs failed, and the other ten
passed::

   BENCH FAIL two_pictures at 25132.0 ns: second start while one is pending: STATUS 0015, expected 0115 under mask 01ff
   BENCH FAIL start_in_reset at 28492.0 ns: start written during a core reset: STATUS 0014, expected 0110 under mask 0111

Existing checks changed only where START_LOST alters their expected outcome:

- ``STICKY`` includes START_LOST, because the ring-reset run clears every sticky bit
  with it.
- The six whole-register STATUS compares take in bit 8 (mask 0x01FF for 0x00FF), with
  the expected value unchanged, so they now fail if START_LOST sets where no start was
  lost.
- In ``start_in_reset`` the start written during a core reset expects START_LOST too,
  because the start before it is still pending, and the run's last STATUS compare
  expects it, since it is sticky.

The reference model covers the data path only and has no ring registers, so it did not
change. Coverage stayed at 100% of lines and 99.7% of branches at the top, and the top's
mutants at 86.7% and 85%; none of the drawn mutants falls on the new logic.

The base
--------

``eco/base.mk`` names release 1.4's commit and the SHA-256 of its release run's final
DEFs. Make laid that commit out in ``build/base/src`` with ``git archive`` and built it
with the commit's own make, although ``rtl/`` here holds the changed RTL::

   build/base/src/build/ickworth_mc/final.def: OK
   build/base/src/build/mc_lane/final.def: OK
   cmp build/base/src/build/mc_lane/final.def build/mc_lane/final.def

So the base's top and lane are release 1.4's byte for byte, and this checkout's lane,
built from its own files, is the base's lane. The lane's hand-off views, rebuilt, equal
the committed ones (sign-off's rebuilt check).

The patch
---------

``scripts/eco_patch.py`` compared the resynthesized top with the base's final netlist
by random signatures, with ``scan_en`` and ``test_mode`` at 0, and proved each cut::

   added registers: u_cfg_regs.start_lost$_DFF_PP0_
   registers with a changed next state: u_ring_node.ring_out_data[8]$_DFF_PP0_
   outputs changed: none
   u_ring_node.ring_out_data[8]$_DFF_PP0_: old input _11081_ or !_10993_, 5 gates against 15 for the whole cone
   patch: 8 gates of the new netlist, 10 cut nets in the base, 1 new registers

Mapped onto the spare kinds, the patch took nine gates and one flop, the nearest unused
ones, from three groups beside the ring registers:

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
   * - ``spare_3_1_dff1``
     - flop, ``u_cfg_regs.start_lost``; clock leaf ``clknet_leaf_2__00573_`` (4 sinks
       after), REJECT's reset net ``net3690`` (6 loads after)
   * - ``spare_3_1_nor2``, ``spare_3_1_nand2``, ``spare_3_1_a21oi``, ``spare_3_1_o21ai``
     - NOR2, NAND2, AOI21, OAI21
   * - ``spare_3_1_inv0``, ``spare_3_1_inv1``
     - inverters
   * - ``spare_3_2_nand2``, ``spare_3_2_o21ai``, ``spare_4_1_o21ai``
     - NAND2, OAI21, OAI21

The stage cut 23 tie connections and the changed register's old input, added 10 nets,
and routed 30 nets again on Metal2 to Metal5, with 498 um more wire on Metal2, 950 on
Metal3, 925 on Metal4 and 508 on Metal5. The router found no violation and no antenna
fault, and cures antennas with metal bridges alone, since its diodes took the place of
fill in a trial and failed the frozen check (record START_LOST by a metal-only change).
The new paths, on the 40 ns ring clock:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
   * - func
     - +13.224 ns
     - +0.284 ns
   * - shift
     - +10.304 ns
     - +0.284 ns

Sign-off
--------

::

   SIGNOFF PASS mc_lane: 30 passed; not applicable: frozen, levels, faults, record
   PASS  frozen       4 of 4 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 71 s
   SIGNOFF PASS ickworth_mc: 32 passed; not applicable: faults, record
   [eqcheck] Verdict: EQUIVALENT (exit 0)    (top-eco-equivalence, the final netlist against the changed RTL)
   scan chains   PASS   16 chains, 3145 flops, 175 to 198 flops a chain; 102 spare flops on no chain, 1 of them in use (spare_3_1_dff1)

Sign-off's frozen check found 0 cells added, removed, resized or moved, and 392 nets
rerouted: the router moved neighbours of the 30 changed nets. Its equivalence check
compared the final netlist with the resynthesized changed RTL (``files.synth``). The
spare flop that holds START_LOST is on no scan chain.

A first release run of commit 39a2bbb passed sign-off at both levels and every own
check, then ``make handoff`` stopped: the last step of ``make signoff``, the placed
levels' floorplan check, placed the changed RTL from scratch and so emptied the top's
results. With a base named, ``make signoff`` now checks only the lane's placed level.
The ECO'd top of that run was byte for byte the one of this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - Top setup / hold, func
     - +0.043 / +0.105 ns
     - +0.040 / +0.105 ns
   * - Top setup / hold, shift
     - +4.958 / +0.083 ns
     - +4.958 / +0.083 ns
   * - Flat setup / hold, func
     - +0.032 / +0.051 ns
     - +0.029 / +0.052 ns
   * - Lane budgets, least margin max / min
     - 0.307 / 0.127 ns
     - 0.289 / 0.127 ns
   * - IR, lane + top, VDD / VSS
     - 0.758% / 0.738%
     - 0.758% / 0.738%
   * - Power, top plus four lanes
     - 149.6 mW
     - 149.6 mW (30.37 mW at the top)
   * - Top cells added, removed, moved
     - none
     - 0, 0, 0
   * - Spare gates and flops used at the top
     - 0 of 663 and 0 of 102
     - 9 and 1

Not run or not met
------------------

- CI places the changed RTL from scratch through global placement and proves it; it does
  not run the metal-only change, which only ``make signoff`` builds.
- The four-state reset simulation runs on the synthesized netlists, so it judges the
  changed RTL's netlist, not the patch; sign-off's equivalence check compares the
  patch's reset with the RTL's.
- The top's global route was not run again: only the changed nets were routed.
