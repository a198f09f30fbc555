START_LOST by a metal-only change
=================================

Run function-eco-1 adds STATUS bit 8, START_LOST, to the routed top of the release 1.4
candidate (commit 9d4f91b) on its spare cells. It is ``make -f flow/flow.mk top-final``
with ``ECO_BASE`` set in ``eco/base.mk``, followed by the ECO's equivalence proof and
sign-off's frozen, equiv, rtl and slack checks::

   make -f flow/flow.mk top-final
   make -f flow/flow.mk top-eco-equivalence
   signoff run signoff/ickworth_mc.toml --only frozen,equiv,rtl,slack --out build/so_eco

The base
--------

Make laid out the commit in ``build/base/src`` and built it there with the commit's own
make. Both final DEFs match the SHA-256 of the candidate's own build, and ``cmp`` finds
them equal byte for byte to that build's files. This checkout's lane, built from the
same sources, also equals the base's lane.

The patch
---------

The resynthesized top has one register more than the base (``u_cfg_regs.start_lost``)
and one register whose next state changed (``u_ring_node.ring_out_data[8]``, the read
data of the ring frame). Nothing else differs with ``scan_en`` and ``test_mode`` at 0:
no output and no macro input.

- The read data bit takes its old input net OR the term of the new netlist that covers
  the difference. That costs 4 gates, against 16 for the bit's whole read mux.
- The sticky bit's next state (set by a start written while one is pending, cleared by
  a write of 1 to bit 8) is copied from the new netlist.
- The two STATUS decode nets that the patch would read have 8 loads in every equal base
  net, so their drivers are copied too.

The patch has 13 gates of the new netlist over 15 base nets, each net proved equal to
its new counterpart by SMT, and the joined form of the read data bit proved as a whole.
Mapped onto the spare kinds it is 14 gates and the flop:

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Spares
   * - NAND2
     - 6
     - ``spare_3_1``, ``spare_3_2``, ``spare_4_1``, ``spare_4_2``, ``spare_5_1``, ``spare_5_2``
   * - OAI21
     - 3
     - ``spare_3_1``, ``spare_4_1``, ``spare_4_2``
   * - OR2
     - 2
     - ``spare_3_1``, ``spare_4_1``
   * - INV, NOR2, AOI21
     - 1 each
     - ``spare_4_1``
   * - flop
     - 1
     - ``spare_4_1_dff1``, clock leaf ``clknet_leaf_11__00573_`` (7 sinks after),
       REJECT's reset net ``net3677`` (7 loads after)

34 tie connections were cut and 15 nets added. 45 nets were routed again, and sign-off
counts 54 rerouted, since the router also moved some neighbours. The touched nets carry
3,341 um more wire: 264 um on Metal2, 883 on Metal3, 1,082 on Metal4 and 1,112 on Metal5.

Antennas
--------

The first pass left the router's own antenna cure on. It found two violations after
routing and cured them with diodes in place of fill, and sign-off's frozen check
failed::

   FAIL  frozen       3 of 4 items passed
         fail base_layers: 9 changes: FILLER_72_1152 (sg13g2_fill_8 gone from 552.96 272.16 R0),
         ... ANTENNA_27 (sg13g2_antennanp new at 552.96 272.16 R0) ...

The router now cures antennas with metal bridges alone (one bridge over three nets),
and the stage fails if a violation is left. Frozen then passes with no cell added,
removed, resized or moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1.4 candidate)
     - function-eco-1
   * - Setup WNS, func, slow (ns)
     - +0.228
     - +0.224
   * - Hold WNS, func, fast (ns)
     - +0.083
     - +0.082
   * - Setup WNS, shift, slow (ns)
     - +5.326
     - +5.326
   * - Hold WNS, shift, fast (ns)
     - +0.011
     - +0.012
   * - Worst setup / hold through the patch, func (ns)
     - none
     - +14.144 slow / +0.313 fast
   * - Worst setup / hold through the patch, shift (ns)
     - none
     - +11.238 slow / +0.313 fast
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

Timing is the final report's, in sign-off's modes on the extracted layout. The patch
runs on the ring clock (40 ns), so its setup margin is wide. The hold figure is the path
from the new flop into the read data register.

- ``top-eco-equivalence``: EQUIVALENT (exit 0), the final netlist against the changed
  RTL, with ``scan_en`` at 0 and the lanes' scan inputs open on both sides. The base's
  own final netlist against the same RTL ends as 2 (no answer), so the check tells the
  two apart.
- Sign-off: frozen, equiv, rtl and slack pass (SIGNOFF PARTIAL, the rest not run).
  46 of 12,137 points of rtl rest on random cycles, as at release 1.3.

The base took 7 minutes to build and this checkout's lane about 2. Synthesis, patch,
mapping and the layout change took under 10 seconds together, the final stages and
reports about 2.5 minutes, the equivalence proof 24 s and the sign-off checks 2
minutes.

Not run
-------

- A whole sign-off of the changed top, the strict antenna deck, DRC and LVS on its GDS,
  the scan shift and four-state simulations and the testbench on its netlist.
- The base is the 1.4 candidate, not the tagged release: ``eco/base.mk`` names the
  release commit and its DEFs' SHA-256 once the release is tagged.
- The new flop is not on a scan chain, as no spare flop is.
