Top grid in the strip and the global-route overflow
===================================================

The base is release 1.4's top (commit 57946a7), whose global route after the
clock tree ends 254 tracks over capacity. Each run below rebuilds that top from
its synthesized netlist with ``make -f flow/flow.mk top-grt`` in a build of its
own, four threads, and is judged at the global route after the tree: the
router's final congestion report, and setup (slow) and hold (fast) timed on the
global route's parasitics. The rebuilt base gives the release's figures exactly
(254 tracks, +0.244 ns after the tree).

Where the overflow is
---------------------

The router's final report of the base::

   Metal2          135840         63125           46.47%             0 /  4 / 34
   Metal3          197098        111963           56.81%             1 /  0 / 60
   Metal4          160427         86209           53.74%             0 /  2 / 33
   Metal5          279470        143374           51.30%             2 /  0 / 127
   Total           772835        404671           52.36%             3 /  6 / 254

Of the 254 tracks, 187 are on horizontal edges and 67 on vertical ones. 126 of
the horizontal tracks lie on edges whose capacity is 25 against 29 elsewhere in
the strip, and every such column is a TopMetal1 pair of the core grid:

.. list-table:: Horizontal overflow by column (base)
   :header-rows: 1

   * - Column x (um)
     - Pair
     - Tracks
   * - 641 to 655
     - 645.64 / 651.64 (channel 0)
     - 15
   * - 806 to 821
     - 813.28 / 819.28 (junction of the write buffers)
     - 63
   * - 972 to 986
     - 980.92 / 986.92
     - 69
   * - 1145 to 1159
     - 1148.56 / 1154.56
     - 7
   * - 1476 to 1490
     - 1483.84 / 1489.84
     - 16

The vertical tracks lie in the mouth of the 60 um gap between the write
buffers (x = 799 to 857 um, y = 122 to 187 um), where wires drop to Metal5 to
pass over the buffers.

Each strap drops a via stack to every rail of its net, and each stack takes a
Metal3 and a Metal5 track. With a VDD and a VSS rail in each gcell a pair takes
four of the 29 horizontal tracks. The demand is the strip's own: from x = 540 to
1460 um, 750 to 836 nets cross every vertical cut of the strip (836 at 1300 um,
826 at 820 um), about nine tenths of what Metal3 and Metal5 hold there. A pair
anywhere in that span overflows, and most where it meets the busiest cuts, at
the junction and just east of it.

Grid items
----------

The pair over the rows west of the decoded picture's buffer (review case 34) is
now drawn by ``flow/ickworth_mc/pdn.tcl``. The script finds the rows that no pair
of the pitch crosses (pieces under 20 um aside, which pdngen removes), puts a
pair at the middle of their span and ends it at their top with a TopMetal1 guard
that ``analog_supply.tcl`` removes after the grid is built. On the base it draws
the pair at x = 41.88 and 47.88 um up to y = 148 um, where pdngen had put 42.50
and 49.34 um, and check_power_grid finds every shape of ``VDD`` and ``VSS``
connected. pdngen still removes the same 70 row slivers.

The lane caches' short ``VDD!`` pins beside their pin edges stay without a strap.
They are ports of the one ``VDD!`` pin, joined inside the macro to the four long
``VDD!`` pins that the straps reach, and sign-off's IR check of release 1.4.2
reads the caches' supply nodes at 1.198445 V at worst, a drop of 0.130%, against
the lane's worst node at 0.204% and the lane's share of 1%. A TopMetal1 strap in
the caches' own grid over the pin-edge band would reach them without stacks in
the logic; it was not built, since it changes the lane's abstract and the top
would have to be rebuilt on it.

Trial: pairs at half the lane pitch
-----------------------------------

With the pairs 335.28 um apart (one in each channel and one over each lane's
middle) the strip keeps three pair columns between 540 and 1460 um instead of
six. The rows of the junction gap are then crossed by no pair, and the rule
above gives them a pair of their own below the buffers' top.

.. list-table:: Global route after the tree, by placement seed
   :header-rows: 1

   * - Run
     - Seed
     - Tracks over
     - Setup after the tree (ns)
     - Setup at global route (ns)
     - Hold at global route (ns)
   * - base
     - 1 / 2
     - 254 / 197
     - +0.244 / +0.289
     - +0.140 / +0.156
     - +0.083 / +0.093
   * - drawn pair
     - 1 / 2 / 3
     - 234 / 433 / 382
     - +0.206 / +0.256 / +0.332
     - +0.109 / +0.339 / +0.308
     - +0.064 / +0.102 / +0.102
   * - drawn pair, half pitch
     - 1 / 2 / 3
     - 268 / 200 / 242
     - +0.307 / +0.184 / +0.320
     - -0.193 / +0.079 / +0.325
     - +0.079 / +0.095 / +0.095

The drawn pair changes nothing but the placement's draw, which moves the
overflow by 200 tracks. The half pitch takes the mean from 350 to 237 tracks,
inside that spread, and doubles the rails' run between feeds. The layout tool's
own drop analysis, with its default activity, reads 12.5% on ``VDD`` for it
against 3.0% for the base, so sign-off's 0.515% would rise past the top's share
of 2%. The half pitch is not kept.

Proposal
--------

The rails need feeding every 167 um or so, but not through a stack at every
rail. Rails fed from thin Metal2 straps beside each TopMetal1 strap, which join
the TopMetal2 straps only where they cross (every 60 um for each net), would take
Metal3 and Metal5 tracks only at those crossings, about a tenth of what the
stacks take now. It is written as rules on the pairs already found by query, so
it follows a new outline. It was not tried.

Not run
-------

- No candidate was routed in detail, and sign-off's IR check ran on none.
- The base was not run at seed 3, so the seeds are few for a spread of 200
  tracks.
- The lane strap for the short ``VDD!`` pins was not built.
