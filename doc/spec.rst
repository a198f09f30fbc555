Ickworth-MC specification
=========================

Ickworth-MC is the inter-prediction subsystem of a surveillance-profile AVS decoder.
It forms the motion-compensated prediction of every P-picture macroblock from a
reference picture and a background picture, adds the residual, and writes each
reconstructed sample twice: to the decoded picture and to the background update.
It runs at 133.65 MHz (7.482 ns) from its own PLL in IHP SG13G2, and must finish
one macroblock every 540 cycles on average, which is 1080p at 30 pictures a second.

The subsystem is built as two levels. The top, ``ickworth_mc``, holds the front end,
the memory interfaces, the register ring node, the PLL and three SRAMs. It places
four copies of one hardened partition, ``mc_lane``, each with two SRAMs.
What is seen at the ports and registers is specified in the interface document
(Ickworth-MC interface). This document covers the inside: the units, their
pipelines, the arithmetic and the physical plan.

The bit-exact definition of everything computed here is the Python reference
model in ``model/``. Where this document and the model disagree, that is a
fault in one of them.

Data flow
---------

A picture is started over the register ring. The core copies the picture settings
and then takes syntax words, one macroblock after the other in raster order.

#. ``syn_in`` registers each 64-bit syntax word and splits it into a macroblock
   header and its motion-vector differences.
#. ``mv_pred`` forms the motion vectors of the macroblock from its left, top,
   top-right and top-left neighbours, using the row store for the row above.
#. ``blk_dispatch`` cuts the macroblock into six 8x8 blocks (luma 0 to 3 in raster
   order, then Cb and Cr) and sends each block descriptor to a lane with space.
   It records the lane of every coded block, in order, for the residual router.
#. ``res_route`` forwards the eight residual rows of each coded block to the
   lane that owns it.
#. Each lane looks up the tiles of the block's window in its tag store, sends
   misses to ``miss_arb``, reads reference and background words in lockstep,
   filters the difference, adds the background and the residual back, clips,
   and sends 4-sample words to ``pix_merge``.
#. ``miss_arb`` picks one lane's miss at a time, and ``axi_rd`` reads the
   reference tile and the co-located background tile. The data return on the
   fill bus to the lane that asked.
#. ``pix_merge`` writes every output word into both write-combining buffers.
   When a tile is complete, ``axi_wr`` writes it as one two-beat burst to the
   decoded picture and one to the background update.

Pictures in memory
------------------

A picture is stored as three planes (Y, Cb, Cr, 4:2:0) of 8x4-sample tiles, 32 bytes
each, in raster order of tiles. With the picture ``W`` macroblocks wide and ``H`` high,
and ``B`` its base address (the base register times 65,536):

.. list-table::
   :header-rows: 1

   * - Plane
     - Tiles per row
     - Tile rows
     - Plane offset (bytes)
   * - Y
     - 2W
     - 4H
     - 0
   * - Cb
     - W
     - 2H
     - 256 W H
   * - Cr
     - W
     - 2H
     - 320 W H

Tile ``(tx, ty)`` of a plane lies at ``B + offset + 32 (ty * tiles_per_row + tx)``.
Inside a tile, the sample at row ``r`` (0 to 3) and column ``c`` (0 to 7) is byte
``8r + c``. A tile is one aligned two-beat burst of 128 bits, little-endian, so
beat 0 holds rows 0 and 1. A picture takes ``384 W H`` bytes. ``W`` and ``H`` lie in 1
to 128.

A cache word and an output word hold four samples: word ``w`` (0 to 7) of a tile is
row ``w div 2``, columns ``4 (w mod 2)`` to ``4 (w mod 2) + 3``, with the leftmost sample
in the lowest byte.

Motion vectors
--------------

Vectors are in quarter luma samples, 16-bit two's complement, one component each.
Prediction works on 8x8 luma blocks. The macroblock types are:

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Vectors
   * - P_Skip
     - 0
     - one, equal to its prediction; no residual
   * - P_16x16
     - 1
     - one, prediction plus difference
   * - P_8x8
     - 2
     - four, one per 8x8 luma block, each its prediction plus its difference
   * - reserved
     - 3
     - P_Skip in every respect: one word, difference and pattern ignored

Neighbours are named as in the standard (Information technology -- Advanced
coding of audio and video -- Part 2: Video, section on motion vector prediction):
A left, B above, C above right, D above left, each an 8x8 block. A neighbour outside
the picture or not yet decoded is unavailable and counts as the vector (0, 0).
Where C is unavailable, D takes its place.

.. list-table::
   :header-rows: 1

   * - Block (luma 8x8 units, macroblock at column m, row n)
     - A
     - B
     - C
     - D
   * - 16x16 and skip, or block 0
     - (2m-1, 2n)
     - (2m, 2n-1)
     - (2m+2, 2n-1) for 16x16, (2m+1, 2n-1) for block 0
     - (2m-1, 2n-1)
   * - block 1
     - block 0
     - (2m+1, 2n-1)
     - (2m+2, 2n-1)
     - (2m, 2n-1)
   * - block 2
     - (2m-1, 2n+1)
     - block 0
     - block 1
     - (2m-1, 2n)
   * - block 3
     - block 2
     - block 1
     - never available
     - block 0

The prediction is the standard's distance rule for a single reference picture,
where every neighbour lies at the same temporal distance:

- ``VAB = |Ax - Bx| + |Ay - By|``, and ``VBC`` and ``VCA`` alike (17-bit sums).
- ``F`` is the median of the three.
- If ``F = VAB`` the prediction is C, else if ``F = VBC`` it is A, else it is B.

The vector is the prediction plus the difference, each component modulo 2^16.
Intra macroblocks and the standard's special rules for P_Skip (a zero vector next
to a zero neighbour) are not part of this profile.

``mv_pred`` keeps the vectors of blocks 1 and 3 of the previous macroblock as the
left neighbours. The row store holds two words per macroblock column: the vectors of
blocks 2 and 3 (bits 15:0 x, 31:16 y, bit 32 available, other bits 0). A column's slot
is rewritten once its macroblock is done, so its old block-3 word is first kept in a
register as D for the next macroblock. The row store slots are not cleared between
rows: availability of the row above comes from the row number, so the first row
never reads them.

Blocks and units
----------------

A block descriptor carries the plane, the block position in 8-sample units of its
plane, the picture size, the coded flag, a first-of-picture flag and four vectors.
A luma block uses vector 0. A chroma block is predicted as four 4x4 quadrants
(0 top left, 1 top right, 2 bottom left, 3 bottom right), each with the vector of the
luma block at the same place. For P_Skip and P_16x16 the four are equal.

A lane works on units: a luma block is one 8x8 unit, a chroma block four 4x4 units.
Chroma quadrant ``q`` starts at ``(8 bx + 4 (q mod 2), 8 by + 4 (q div 2))``, uses vector
``q``, and takes residual rows ``4 (q div 2)`` to ``4 (q div 2) + 3``, columns
``4 (q mod 2)`` to ``4 (q mod 2) + 3`` of its block.

Windows and edges
-----------------

For a luma unit at ``(x0, y0)`` with vector ``(vx, vy)``, the integer position is
``ix = x0 + (vx >> 2)`` and the phase ``fx = vx & 3`` (arithmetic shift), and alike for
``y``. The filter of phases 1 and 2 reaches two samples before and two after, and that of
phase 3 one before and three after, so the window is 12 x 12 and starts one sample later
at phase 3: columns ``ix - 2 + s`` to ``ix + 9 + s``, with ``s = 1`` when ``fx = 3`` and 0
otherwise, and rows alike with ``fy``. For a chroma unit, ``ix = x0 + (vx >> 3)``, ``fx = vx & 7``, and the window
is columns ``ix`` to ``ix + 4`` and rows ``iy`` to ``iy + 4`` (5 x 5).

A window sample outside the plane takes the value of the nearest sample inside it:
the column is clamped to 0 to ``plane width - 1``, the row to 0 to
``plane height - 1``, for both pictures. The plane is ``16W x 16H`` for luma and
``8W x 8H`` for chroma.

Filter arithmetic
-----------------

Prediction filters the difference ``d = ref - bg`` of the two pictures (9-bit signed)
and adds back the background sample at the integer position. The luma filter is
the standard's half-sample 4-tap filter (-1, 5, 5, -1), with the quarter positions
formed from it as the standard's section on luma sample interpolation describes:
a quarter sample is (1, 7, 7, 1) over the half and whole samples around it. Written
as one filter over taps -2 to +3 at a scale of 128, the phases are:

.. list-table::
   :header-rows: 1

   * - Phase
     - -2
     - -1
     - 0
     - +1
     - +2
     - +3
   * - 0
     - 0
     - 0
     - 128
     - 0
     - 0
     - 0
   * - 1
     - -1
     - -2
     - 96
     - 42
     - -7
     - 0
   * - 2
     - 0
     - -16
     - 80
     - 80
     - -16
     - 0
   * - 3
     - 0
     - -7
     - 42
     - 96
     - -2
     - -1

In window coordinates every phase uses five taps, since the window of phase 3 starts one
sample later:

.. list-table::
   :header-rows: 1

   * - Phase
     - k = 0
     - 1
     - 2
     - 3
     - 4
   * - 0
     - 0
     - 0
     - 128
     - 0
     - 0
   * - 1
     - -1
     - -2
     - 96
     - 42
     - -7
   * - 2
     - 0
     - -16
     - 80
     - 80
     - -16
   * - 3
     - -7
     - 42
     - 96
     - -2
     - -1

The luma output at ``(i, j)`` of a unit (``i``, ``j`` in 0 to 7) is

- ``t = sum over a, b in 0..4 of Wy[b] * Wx[a] * d[j + b][i + a]``, with ``d`` in window
  coordinates and ``W`` the five-tap rows above, exact (25-bit signed: at most 192 x 192 x 255 in magnitude),
- ``p = (t + 8192) >> 14`` (arithmetic shift),
- ``pred = bg[j + 2 - sy][i + 2 - sx] + p``, the background at the integer position, with
  ``sx`` and ``sy`` the window shifts of the phase.

The chroma output at ``(i, j)`` (``i``, ``j`` in 0 to 3) is bilinear at eighth-sample
phases:

- ``t = (8-fx)(8-fy) d[j][i] + fx (8-fy) d[j][i+1] + (8-fx) fy d[j+1][i] + fx fy d[j+1][i+1]``,
- ``p = (t + 32) >> 6``,
- ``pred = bg[j][i] + p``.

The reconstructed sample is ``clip(pred + res, 0, 255)``, with ``res`` the block's
residual at that place (0 for an uncoded block). ``pred`` is 11-bit signed.

Filtering the difference rather than the reference keeps the static background exact:
where both pictures agree, the prediction is the background itself at any phase.
Note that at phase 0 the filter passes ``d`` unchanged, so the prediction equals the
reference sample, as plain motion compensation would give.

Lane pipeline
-------------

Each lane holds:

- ``blk_queue``, a queue of two block descriptors,
- ``win_walk``, which walks a block's units, first looking up the tiles of each
  window and then reading its rows,
- ``tag_store``, 32 entries matched in one cycle,
- ``fill_write``, the fill buffers and the write side of both caches,
- ``cache_ref`` and ``cache_bg``, the two 256x32 SRAMs,
- ``diff_filter``, the filter of ``SAMPLES_PER_CYCLE`` samples a cycle,
- ``recon``, the add-back, residual and clip,
- ``rsd_fifo``, one block of residual rows,
- ``pix_out``, which packs output words with their tile addresses.

Cache slots
~~~~~~~~~~~

A phase bit toggles every cycle from reset. When it is 0 both caches are in a read
slot, when it is 1 in a write slot. Lockstep reads of reference and background
words use only read slots, at the same address in both caches. Fill writes use
only write slots, each cache writing from its own fill buffer. A read and a write
therefore never compete, and a hit is served at the same rate whatever fills are
under way.

A cache address is ``8 * entry + word``.

Tag store and lookup
~~~~~~~~~~~~~~~~~~~~

A tag is the plane and the tile (``tx``, ``ty``) of a line: 19 bits. Each entry holds
a valid bit, a filled bit and the tag. The lookup walks the tiles of a unit's
clamped window, one tile a cycle, along each row of tiles and then down:

- match and filled: a hit;
- match and not filled: the line is being filled, and reads of it wait;
- no match: a miss. The lookup takes a victim, writes its tag with filled
  clear, and queues a miss (tile and entry) for ``miss_arb``.

The walk records the entry of each tile for the read side. Each block in the lane's
cache pipeline has a pin mask of the entries that it uses. At most two blocks are in
the pipeline at a time: one being read, and the next one being looked up. A victim
is the first entry, from a round-robin pointer, that neither mask pins. A line is
therefore never replaced while a block in the lane still needs it, and a line that
is being filled is always pinned. If no entry is free, the lookup waits. A luma
block pins at most 12 entries and a chroma block at most 16, so the block being
read always finishes and frees its entries.

``blk_dispatch`` sets the first-of-picture flag on the first block of a picture that
each lane receives, so every lane clears its own tags. A block with the flag waits until the lane's cache pipeline is
empty, and then clears every valid bit before its lookup.

The lane keeps at most eight misses outstanding, which covers about 160 cycles of
memory latency at the arbiter's issue spacing.

Read walk
~~~~~~~~~

The read side walks the rows of each window in order. For each row it reads the
words that hold the row's clamped columns: at most four for luma and two for chroma.
A read waits until its tile's entry is filled. The two caches return their words one
cycle after the read slot, and a row assembler picks each window sample from them
by its clamped column.

The lookup runs ahead of the reads, since it takes one cycle a tile and a read
takes a read slot a word. The block request is the later of the edge at which ``win_walk`` takes the block
and the edge at which the previous block's last read leaves. The first read of a
block whose lines all hit leaves at the second or third edge after its request, and
its data are back within 7 cycles of the request. An assertion in the lane holds this.

The lane pipeline model settled these points, which the RTL follows:

- A tag written at an edge is matched in the next cycle, so a second miss on the same
  tile is never sent.
- A tile's read waits until its lookup has recorded the entry; there is no bypass.
- The next block is taken at the edge at which its predecessor's last tile is looked
  up, and becomes the block being read when the previous block's last read leaves.
  The old pins hold until then.
- After a victim is chosen, the pointer moves to the entry after it; invalid entries get
  no priority.
- The lookup also waits while the miss queue to ``miss_arb`` is full.
- The lane's input register is the fill buffer's first beat register. Each word is
  written at the first write slot where its beat is present and the previous word is
  written. The credit leaves with the last word, and the entry is marked filled at the
  edge of the second cache's last write.

Fill buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each cache has a fill buffer of one line (two 128-bit beats). A beat on the fill
bus carries the lane's own valid, the picture (0 reference, 1 background), the
beat number and the entry. Word 0 of a beat is written at the first write slot after
the beat reaches the lane's input register, and the remaining words at the
following write slots, eight words in 16 cycles. When a cache's eight words are
written, the lane returns a one-cycle credit for that picture to ``axi_rd``. When
both caches have written the line, the entry is marked filled.

Timing of a fill word, counted in clock edges from the edge at which the top's
port accepts the R beat: the fill bus registers it at edge 1, the lane's input
register at edge 2, and the SRAM writes word 0 at edge 3 or 4. That meets the 5-cycle
rule. An assertion in the top holds the first part (accepted beat to lane input in
two edges), and an assertion in the lane holds the second (lane input to first
write in two edges).

Datapath
~~~~~~~~

``diff_filter`` takes each window row with its reference and background samples,
forms ``d``, filters the row horizontally, and keeps the last five filtered rows (two for
chroma) with the background samples of the rows that are added back. Once a unit's
first five rows are in, each further row gives one output row. The background sample is
added inside the vertical sum, as ``(t + 8192 + bg * 2^14) >> 14``, which is exact. A beat
of output leaves only when the residual row that it needs is held and ``pix_out`` has
space for its word, so ``recon`` and ``pix_out`` never stall inside. ``recon`` adds the background sample and the residual, and clips.
``rsd_fifo`` holds the eight rows of the current coded block, since a chroma unit uses
half of each of four rows.

Top pipeline
------------

Front end
~~~~~~~~~

``syn_in`` gives P_Skip and type 3 as type 0 with a zero pattern and zero differences,
and sets the differences that a type does not use to 0. ``syn_in`` and ``mv_pred`` hold
their outputs until ``blk_dispatch`` has loaded the macroblock's sixth block, which
saves a copy of the vectors. The row store's availability bit is written as 1 and
never read, since availability follows from the position. ``blk_dispatch`` loads a
descriptor only while none is waiting, so that the lane choice sees every lane's
ready after the last transfer. ``res_route`` holds the lanes of eight coded blocks and
``blk_dispatch`` one more in its route register, so a coded block is loaded only while
fewer than nine earlier coded blocks still have rows to pass to their lanes.
The front end takes about 34 cycles a macroblock with every lane ready.

Read side
~~~~~~~~~

``miss_arb`` grants lanes' misses in round-robin order. A lane is granted at most once
in any 20 cycles (the fill spacing), so that one lane's four or more outstanding
misses cannot take the read channel in a group while the other lanes wait. With every
line missed, a lane can take 27 line pairs in 540 cycles, against the 20 that the worst
macroblock needs on average per lane (80 over four lanes, see Throughput).

``miss_arb`` gives a registered one-cycle grant, at most one every two cycles.
``axi_rd`` issues, for each granted miss, two bursts on the AR channel: the reference
tile and then the background tile, each ``ARLEN = 1``, ``ARSIZE = 4``, INCR. All reads use
one AXI ID, so data return in order. ``axi_rd`` queues the lane, picture and entry of
each issued burst (32 bursts), and so knows the destination of every beat before it
arrives. It holds one credit for each lane and picture, taken when a burst's first beat
leaves the R input register, and returned by the lane. ``RREADY`` comes from a
register, so it cannot see a beat accepted at the same edge. A beat can be taken when
it is a second beat, or a first beat whose lane and picture hold a credit. ``RREADY``
for the next cycle is high only if the next expected beat can be taken and, while
``RREADY`` is high now, the beat after it can be taken too. The looser rule (high
while a second beat is expected) let a following first beat in without its credit, as
the message model showed. ``miss_arb`` grants only when the burst queue has room for
both bursts.

The fill bus is registered twice in the top: at the R port and once near the lanes.
It runs east along the south strip to all four lanes.

Write side
~~~~~~~~~~

``pix_merge`` takes one lane's word a cycle, in round-robin order, and writes it into
both write-combining buffers at the same address. Each buffer holds 32 tile slots of
eight words. A lane writes a tile's eight words before it starts its next tile, so
``pix_merge`` keeps a current slot for each lane, takes a free slot at a tile's first
word and counts the words. A full tile goes to ``axi_wr``.

``axi_wr`` writes each full tile as two bursts of two beats: the decoded picture first,
then the background update. The slot is freed when its four beats have left. A
picture is done when every tile's two write responses have returned.

Pictures, start and done
~~~~~~~~~~~~~~~~~~~~~~~~

The core takes a start only while it is idle. It then copies the picture size and
the four base addresses from the ring's start snapshot, sets busy, and accepts
syntax and residual words. A picture has ``W H`` macroblocks, ``12 W H`` tiles and
``24 W H`` write bursts. Busy falls when the last write response has returned, which
is the rule that a picture starts only after every write of the previous one.

The ring holds one pending start. A start written while one is pending is ignored, the
pending start and its snapshot stay as they are, and the sticky status bit START_LOST
records it, so that software can tell a start that did not take from one that is
waiting (see the interface document, Registers).

Throughput
----------

At 1080p (120 x 68 macroblocks) and 30 pictures a second, a macroblock is due every
``133.65e6 / (120 * 68 * 30) = 546`` cycles. The specification's figure is 540.

Sustained output is bound by the caches' read slots, one lockstep read every two
cycles. A luma unit reads at most four words in each of its twelve rows (48 reads,
96 cycles), and a chroma unit at most two words in each of five rows (10 reads, 20
cycles, 80 a block). A macroblock therefore needs at most 544 read cycles,
spread over four lanes: 136 a lane on average. The filter runs its horizontal and vertical
passes in turn on one set of sums, ``SAMPLES_PER_CYCLE`` (S) samples a cycle. A luma block
takes ``20 ceil(8 / S)`` cycles (80 at S = 2, 40 at S = 4) and a chroma block
``36 ceil(4 / S)`` (72 at S = 2, 36 at S = 4), no more than its read cycles.

With every line missed, a macroblock needs at most 80 line pairs (12 for each luma
block and 16 for each chroma block), 160 bursts of two beats, so the R channel is busy
320 of the 540 cycles. A lane writes a line pair in 16 cycles and gets at most one
every 20, so 80 pairs spread over four lanes take 400 cycles, with the memory
latency of 60 cycles overlapped by the eight outstanding misses.

The bench's workload reports the measured figure as ``FIGURE mb_cycles``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``core_rst_n`` alone
     - Every core-domain register and both AXI interfaces reset. A picture in flight
       is abandoned: the ring sets STATUS.ABORT, not DONE. The PLL and the ring
       registers keep their state. A start that is pending waits and is taken when
       the core leaves reset.
   * - ``ring_rst_n`` alone
     - The ring node and registers reset, except the PLL control and divider
       registers. A running picture continues with its own copy of the settings and
       completes; its DONE is lost with the ring's state.
   * - both together
     - Everything resets. PLL_CTRL.EN clears at once. After the ring leaves reset, the
       ring loads the default dividers on its first cycle and sets EN four cycles
       later, so the dividers never change while EN is 1.
   * - loss of PLL lock
     - The core is held in reset until ``core_rst_n`` is pulsed. STATUS.LOCK_LOST is set.
       A picture in flight is abandoned and STATUS.ABORT is set, as for ``core_rst_n``.

The core leaves reset two core-clock cycles after the synchronized LOCK rises and
``core_rst_n`` is high. No port accepts a transfer while the logic behind it is in
reset: ``syn_ready``, ``res_ready``, ``axr_rready`` and ``axw_bready`` are low, and no
request leaves.

The integration must reset the syntax source, the residual source and the AXI
fabric with ``core_rst_n``, discarding their queued data, because the ports carry no
picture or block markers that would let the core resynchronize a stream.

PLL control
-----------

The PLL output is ``f_ref / (DIVR + 1) * (DIVF + 1) / 2^DIVQ``. The defaults
(DIVR = 4, DIVF = 98, DIVQ = 2) give 27 MHz / 5 x 99 / 4 = 133.65 MHz, with the VCO at
534.6 MHz. Writes to PLL_DIV are ignored while PLL_CTRL.EN is 1. The PLL's EN pin is
PLL_CTRL.EN with ``test_mode`` low, and is held low while ``test_mode`` is high, since
scan shift moves the divider flops.

The divider inputs are static while EN is 1, so the path from the ring registers
to the PLL's divider pins is a timing exception (a bound of one ring period, no hold
check) and a static crossing.

Sizes
-----

``SAMPLES_PER_CYCLE`` was set at the first synthesis of the lane, to the width whose
cell count comes nearest the planned 16,000 cells a lane:

.. list-table::
   :header-rows: 1

   * - ``SAMPLES_PER_CYCLE``
     - Lane cells
     - Registers
   * - 2
     - 22,961
     - 5,098
   * - 3
     - 25,351
     - about 5,100
   * - 4
     - 26,273
     - about 5,100

Every width is far above the plan, so we take 2 and correct the planned size. About
5,100 registers a lane hold the window rows, the filter's row bank, the fill buffers,
the residual block and the two block descriptors, and a register with its reset is the
largest cell in the kit. The lane counts include its two caches. The top synthesizes to
15,527 cells against the planned 14,000, its macros left out. The subsystem is therefore
about 107,000 cells (4 x 22,961 + 15,527), not 78,000. Nothing was added or removed to
move the count.

The starting utilization of 54% is met when a level's synthesized cells fill 54.0% to
55.0% of its free rows, as the floorplan check counts them on the placed level
(``scripts/check_floorplan.py``, item utilization). Rows under a hard placement blockage
or a fence count as not free. The band holds both ways: below it the outline is larger
than the cells need, above it the placer has less room than the floorplan was sized for.

The outline is derived from the synthesized netlists of both levels, as
``flow/floorplan_size.py`` does::

   python3 flow/floorplan_size.py build/mc_lane/synth/synth.v \
     build/ickworth_mc/synth/synth.v --outline 630.72 1409.94 39.84 336.42

It counts each synthesized standard cell at its LEF size, as the floorplan check does,
and free rows as the flow cuts them: in whole rows and sites, 10 um short of every
macro and lane, outside the PLL keep-out, and without the row pieces narrower than
20 um that the flow leaves out (the channel pieces of the strip's rows under the lanes'
halo, and the slivers between two halos or between a halo and the keep-out). For the
outline of release 1.2 it gives the floorplan check's own figures, 777,322 um2 of free
rows in the lane and 484,104 um2 in the strip. Without an outline it searches every
lane width, lane height, channel and strip height on the site and row grid for the
outlines that hold both levels inside the band within the limits below, and ranks them
by the larger distance of the two levels from the band's middle (54.5%), then by the
wider channel, then by the aspect.

- The lane of release 1.3 has 417,876 um2 of standard cells (23,188 cells, release
  1.2's frozen netlist). Its core is the outline less two sites at each side and one
  row at the top and bottom. Its caches stand turned at the side edges (see the
  floorplan document, Caches): each is as wide as its LEF is tall, stands against one
  side edge with its top within a row of the core's top, and with its halo cuts
  129.12 um (269 sites) by 114 rows, whatever the lane's height. A lane of
  630.72 x 1409.94 um (1,314 sites by 373 rows, 889,277 um2) keeps 770,536 um2 of free
  rows: 54.23%.
- The top has 265,820 um2 of standard cells in release 1.2's netlist. They all stand
  in one strip along the south edge (see the floorplan document), whose rows lose the
  write-combining buffers (106,638 um2 each), the row store (106,496 um2), the PLL and
  its keep-out (50,905 um2) and the three rows under the lanes (29,965 um2). A strip of
  89 rows (336.42 um) across the die keeps 485,584 um2: 54.74%. The top's cells move
  with the lane's budget views; built on the lanes of release 1.3 they came to
  265,530 um2, 54.7% by the floorplan check.
- Four lanes and three channels of 39.84 um (83 sites) make the die
  4 x 630.72 + 3 x 39.84 = 2,642.40 um wide, and the lanes on the strip make it
  336.42 + 1,409.94 = 1,746.36 um high (462 rows): aspect 1.513, within 1% of 3:2,
  and 4,614,582 um2. The specification's goals are 4,660,000 um2 for the die,
  900,000 um2 for the lane and channels of 40 um or less.

The outlines before release 1.3 were derived for other cache plans. Release 1.0 sized the
lane for both caches stacked in R0 at the north edge, each with its halo cutting
436.80 um by 38 rows: at 628.80 x 1425.06 um (377 rows) 413,969 um2 of cells stood at
54.25%. Release 1.2 turned the caches to the side edges on that outline, which freed
14,204 um2 of rows and left 417,876 um2 at 53.8%, under the band.

The derived outline against the others that hold the lane inside the band, all with
89 strip rows and release 1.2's netlists:

.. list-table::
   :header-rows: 1

   * - Lane (um)
     - Channel (um)
     - Die (um)
     - Aspect
     - Lane
     - Top
   * - 628.80 x 1425.06 (release 1.2)
     - 39.84
     - 2,634.72 x 1,761.48
     - 1.496
     - 53.76%
     - 54.91%
   * - 628.80 x 1409.94
     - 39.84
     - 2,634.72 x 1,746.36
     - 1.509
     - 54.42%
     - 54.91%
   * - 628.80 x 1406.16
     - 39.84
     - 2,634.72 x 1,742.58
     - 1.512
     - 54.59%
     - 54.91%
   * - 626.88 x 1413.72
     - 39.84
     - 2,627.04 x 1,750.14
     - 1.501
     - 54.45%
     - 55.08%
   * - 630.72 x 1409.94 (release 1.3)
     - 39.84
     - 2,642.40 x 1,746.36
     - 1.513
     - 54.23%
     - 54.74%
   * - 630.72 x 1409.94
     - 39.36
     - 2,640.96 x 1,746.36
     - 1.512
     - 54.23%
     - 54.77%

Only the lane's height can take the lane into the band without moving the top: the
caches' cut does not change with it, and each row of the lane is 2,370 um2. Keeping the
width (the second and third rows) leaves the top at 54.91%, 0.09 points under the
ceiling, where the next build of the top on new lane views could cross it. A narrower
lane keeps the aspect nearer 3:2, but it narrows the strip as well: two sites less leave
the top at 54.99%, 0.01 points under the ceiling, and four take it over (the fourth row). A strip of 90 rows adds 9,989 um2 to the
derived outline and takes the top to 53.64%, under the band. Only the narrowest lanes
that the PLL keep-out allows bring it back (the south edge macros must end at the
keep-out's west edge or before it, which needs a die of 2,620.80 um or more), and then at
54.1% at best, 0.4 points from the middle and with channels of 38.40 um. A wider lane widens the strip and lowers both figures, and the aspect
then ties the lane to 373 rows or fewer. At 630.72 um both levels stand nearest the
band's middle, 0.27 and 0.24 points from it, which leaves room for the top's cells to
move either way. The same lane with a channel one site narrower comes as near and
keeps the aspect nearer 3:2 by 0.001, but the channels carry the top's wires between
the lanes, so the derived outline keeps them at 39.84 um. The lane's pins stay on its
south edge in the same groups and regions (the table ``flow/mc_lane/pins.csv`` now
fixes their places), and the caches
stay where release 1.2 put them relative to the core's corners.

The strip's cells by unit, with the unnamed logic of flat synthesis counted in the unit
that most of its loads belong to (``scripts/unit_areas.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
   * - ``mv_pred``
     - 54,573
   * - ``axi_wr``
     - 52,849
   * - ``axi_rd``
     - 44,705
   * - ``pix_merge``
     - 35,033
   * - ``cfg_regs``
     - 24,443
   * - ``blk_dispatch``
     - 14,500
   * - ``res_route``
     - 12,644
   * - ``syn_in``
     - 12,169
   * - ``pic_ctrl``
     - 6,041
   * - ``miss_arb``
     - 4,837
   * - ``ring_node``
     - 2,863
   * - ``clk_rst``
     - 969
   * - unattributed
     - 319

The first outline of the architecture had a north strip with the row store and the
front end. A strip must be at least as high as its tallest macro with its halo and pin
band, so with the row store north the two strips could not fall below about 349 um,
while the top's cells at 54% need about 336 um of strip. The PLL region fixes the south
strip at 210 um or more whatever stands there. Splitting the units between two strips
was tried at placement and failed on two counts (record Floorplan at 54%): every unit
that could go north has wide, unregistered paths to units that must stay south beside
their macros, and a north strip of 40 to 50 um cannot carry the block, residual and fill
buses that run along it. One strip holds them all.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late change to the control logic can
be made in the metal layers alone. A group holds the cells that the changes this design
is likely to take are built from:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kit cell
     - Serves
   * - 2 flops with reset
     - ``sg13g2_dfrbpq_1``
     - a sticky status or enable bit, or with the second a two-flop synchronizer or a
       one-cycle delay of a decode term
   * - 2 inverters
     - ``sg13g2_inv_1``
     - a polarity, the clear term of a sticky bit, an inverter pair as a hold delay
   * - NAND2, NOR2, AND2, OR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - a decode term (an address or a state), an enable, a set term
   * - XOR2
     - ``sg13g2_xor2_1``
     - an edge or toggle detect, a compare against one bit
   * - MUX2
     - ``sg13g2_mux2_1``
     - one more leg of a read mux or a next-state select
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - a sticky bit's next state (set, or hold and not clear), with an inverter, since
       the flops have Q alone
   * - strong buffer
     - ``sg13g2_buf_8``
     - a drive or slew fix on a long or heavy net, or a hold delay
   * - 3 low and 1 high tie cells
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - the spares' inputs

Every spare input is tied through the group's own tie cells, each of which drives at
most eight inputs (the kit's fanout limit), and every output is left open. The flops'
clock, data and reset pins are tied inactive (clock and data low, ``RESET_B`` high). A
group takes 244.95 um2 of cells, 64.80 um of row, and stands in two rows of about
32 um one above the other.

The groups stand on a grid of 100 um in both directions, centred on the level's rows:
over the lane's core (6 columns by 14 rows, 64.40 um and 51.19 um from its edges) and
over the top's strip (26 columns by 3 rows, 71.20 um and 68.21 um from its edges). A
point of the grid whose group finds no two free row pieces within 25 um is left out.
That leaves 76 groups in the lane, 8 points falling in the caches, and 51 in the
strip, 27 falling in the macros and the PLL keep-out. No row point of the lane is more
than 82 um from a group. In the strip the rows between the two write-combining buffers
(x = 813 to 853 um) are up to 166 um from one, since the grid points beside them fall
in the buffers, and a change to the reset and lock logic there reaches a little
further. The grid is even rather than denser at the control units, since those units
(the lane's tag store, read walk and queues, the top's register block, dispatch and
AXI masters) are spread across each level and its spares are the nearest anyway.

The spares take 2% to 4% of a level's standard-cell area, counted from the routed DEF
at LEF sizes, without fill and without the spares. On release 1.4's layouts
(540,069 um2 of other cells in the lane and 383,085 um2 at the top) the lane's 76
groups (18,616 um2) are 3.4% and the top's 51 groups (12,492 um2) 3.3%. The utilization band (see Sizes) counts synthesized cells, so the spares are not
in it. The floorplan check reports the density with the spares beside it.

Every spare has a name that starts with ``spare_``, followed by its grid column and row
and its kind: ``spare_3_7_nand2``, ``spare_3_7_dff0``, the tie cells
``spare_3_7_tielo0`` to ``spare_3_7_tielo2`` and ``spare_3_7_tiehi0``, and their nets
``spare_3_7_lo0`` to ``spare_3_7_lo2`` and ``spare_3_7_hi0``. A net never shares an
instance's name, since a parasitics file could not then tell a node of the net from a
pin of the cell. A spare is unused while
its inputs are all on its group's tie nets.

The groups are placed after global placement (``flow/spares.tcl``) as fixed cells, so
that legalization, the repairs, the clock tree and fill work around them. The gates and
the tie cells are also kept from the repairs (dont_touch). The flops are left free of
it, because the tree builder stops on a dont_touch flop. The groups are placed after
the scan chains are stitched, so no spare flop is on a chain.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A late change to a level is made on the routed database of the release that it
changes, the base, and touches only the metal layers. The flow rebuilds the base from
that release's own committed files and checks that its DEF equals the release run's,
byte for byte. The changed RTL is then synthesized as usual, and that netlist is what
sign-off's equivalence check compares the final netlist with.

The ECO stage takes the registers and outputs whose next state differs between the
new netlist and the base's, and their fan-in cones in the new netlist down to nets
whose function the base already has. It maps that patch onto the spare kinds, takes
for each patch cell the nearest unused spare of its kind, cuts the spare's inputs from
its tie net, and connects the patch. A new flop takes its clock from a nearby leaf of
its clock's tree and its reset from the net of a register that resets as it does,
with no driver over the fanout limit of eight. Only the changed nets are routed again,
on Metal1 to Metal5. No cell is added, removed or moved, and fill stays.

Sign-off then holds the changed level to the base with its frozen check: the same
cells in the same places on the base layers, the same ports, pins and outline. The
ECO report lists the spares used, the nets cut and added, the wire added on each
layer, the spares left by kind and region, and the slack of the new paths in both
modes and at both corners.

Release 1.4.1 makes one such change, STATUS.START_LOST (see RTL freeze). Its register
stands on the spare flop ``spare_3_1_dff1`` beside the ring registers, and nine spare
gates of groups ``spare_3_1``, ``spare_3_2`` and ``spare_4_1`` build its next state
and its read leg. A spare flop is on no scan chain, so START_LOST is neither shifted
nor observed by scan; the floorplan and scan check reports it as the one spare flop
in use.

From release 1.5 the top is built from its own synthesis again, since its RTL changes
for the clock gates, and START_LOST is an ordinary register of the RTL: a scan flop on
a chain like every other core register. The metal-only ECO's scripts stay outside
``make signoff`` and CI for a later change on a released base (``eco/base.mk`` names
none). They last ran at commit b75b14a, tagged ``v1.4.1``, on release 1.4's base.

Lane budgets
------------

Every data port of the lane is registered inside the lane, and the top drives every lane
input from a register and takes every lane output into a register (clock, reset and scan
ports aside). A path across the lane boundary is therefore one register-to-register path
of ``core_clk``, split at the lane pin. At the slow corner it has the period less the setup
uncertainty, 7.482 - 0.22 = 7.262 ns, to share. A budget is the top's part of that path, as
an input or output delay counted from the mean clock arrival at the lane's registers; the
lane keeps the rest. Both levels are timed with the same 5% derates.

Clock split
~~~~~~~~~~~

The architecture's first split gives the lane's own tree 1.8 ns and the top 2.8 ns to each
lane's clock pin. The routed lane's tree reaches its registers 1.17 to 1.30 ns after its
clock pin (mean 1.21 ns, slow corner), and the top's tree reaches the four clock pins
1.32 to 1.34 ns after ``u_pll/CLKOUT``. The top balances each lane's clock pin against the
lane's mean latency (``flow/top_clock_balance.tcl``), so the lane's registers are clocked
with the top's own within the skew limit. A budget then holds the top's clock-to-output,
logic and wire to the farthest lane, and the skew between the two clocks.

Rule
~~~~

- The maximum of each port group is the latest arrival (inputs) or requirement (outputs)
  that the routed top gave at any of the four lanes, over the three builds that set the
  budgets (release 1.0's top and two tops on the new lane floorplan, all built against the
  lane's own views), plus a margin of 0.3 ns, rounded up to 0.1 ns. The margin covers a
  rebuild of the top, whose placement moved these figures by up to 0.9 ns between those
  builds. The release's own figures are in the table below; since the top's flow now closes
  against the budgets, they stay within them without that margin.
- Where the lane's side then had less than 0.2 ns left, the budget was lowered to leave it
  that (``blk_ready``, ``rsd_ready``, the fill control inputs and ``miss_ready``).
- Every minimum is 0.0 ns: no data may change before the mean clock edge at the lane's
  registers. The top's earliest arrival at the fast corner is 0.132 ns after that edge, and
  a higher minimum would buy the lane little.
- ``scan_en`` keeps the lane's own 3.0 ns. The top holds it constant by case analysis in
  both sign-off modes, so no top path reaches its pin there.

The lane's constraints (``constraints/mc_lane_budgets.tcl``) set the budgets. The top's
flow reads budget views of the lane, whose port arcs put each budget at the lane's pin,
so that the top's repair closes to them. The top's final timing reads the lane's own views,
and a budget check (see the checks document) holds every pin of every copy to its budget
in both modes at both corners.

.. list-table:: Budgets and the routed figures of release 1.1 (ns, func; the top's latest at
   the slow corner, its earliest at the fast one; lane slack on its own constraints)
   :header-rows: 1

   * - Ports
     - Direction
     - Budget max
     - Top's latest
     - Lane setup slack
     - Top's earliest
     - Lane hold slack
   * - ``blk_valid``
     - in
     - 4.6
     - 2.496
     - +0.510
     - 0.289
     - +0.183
   * - ``blk_data``
     - in
     - 5.8
     - 5.481
     - +0.439
     - 0.132
     - +0.083
   * - ``blk_ready``
     - out
     - 6.4
     - 5.669
     - +0.271
     - 0.277
     - +0.195
   * - ``rsd_valid``
     - in
     - 3.1
     - 2.392
     - +1.233
     - 0.294
     - +0.273
   * - ``rsd_data``
     - in
     - 4.6
     - 3.992
     - +1.033
     - 0.167
     - +0.080
   * - ``rsd_ready``
     - out
     - 6.0
     - 4.798
     - +0.541
     - 0.446
     - +0.216
   * - ``fill_valid``, ``fill_pic``, ``fill_beat``, ``fill_entry``
     - in
     - 4.8
     - 4.179
     - +0.548
     - 0.276
     - +0.189
   * - ``fill_data``
     - in
     - 5.8
     - 5.177
     - +0.393
     - 0.139
     - +0.080
   * - ``fill_credit``
     - out
     - 3.6
     - 2.809
     - +2.711
     - 0.269
     - +0.265
   * - ``miss_ready``
     - in
     - 3.3
     - 1.717
     - +1.126
     - 0.364
     - +0.198
   * - ``miss_valid``
     - out
     - 5.9
     - 5.148
     - +0.497
     - 0.346
     - +0.263
   * - ``miss_data``
     - out
     - 4.1
     - 3.429
     - +1.975
     - 0.321
     - +0.292
   * - ``pix_ready``
     - in
     - 4.8
     - 3.436
     - +0.678
     - 0.267
     - +0.132
   * - ``pix_valid``
     - out
     - 4.9
     - 4.226
     - +1.670
     - 0.344
     - +0.227
   * - ``pix_data``
     - out
     - 3.6
     - 2.507
     - +2.479
     - 0.248
     - +0.190
   * - ``rst_n``
     - in
     - 3.8
     - 3.357
     - +0.850
     - 0.933
     - +0.144
   * - ``scan_in``
     - in
     - 2.3
     - 1.334
     - +4.124
     - 0.161
     - +0.075
   * - ``scan_out``
     - out
     - 5.9
     - 4.858
     - +0.611
     - 0.397
     - +0.183
   * - ``scan_en``
     - in
     - 3.0
     - not timed
     - 
     - not timed
     - 

Every minimum budget is 0.0 ns. In ``shift`` the same budgets apply at 37.037 ns, and the
top's figures are within 0.01 ns of those above. Of the lane's setup slack, what the lane
uses is 7.262 ns less the budget and the slack; the sum of both sides' use stays under
7.262 ns on every group, which flat timing across both levels also shows.

The outline of release 1.3 keeps every pin group in its edge and region, but the pin
placer moved the pixel, residual and miss pins of the new lane by up to 50 um along the
edge (record Outline for the side-cache lane). Their budgets were derived again by the
rule above, with release 1.3's routed top (run top-outline-1) added to the builds. Each
comes out at or under its budget, so no budget changed:

.. list-table:: Moved groups, release 1.3 (ns, func, the top's latest at the slow corner)
   :header-rows: 1

   * - Ports
     - Top's latest
     - Plus 0.3, rounded up
     - Budget max
   * - ``rsd_valid``
     - 2.429
     - 2.8
     - 3.1
   * - ``rsd_ready``
     - 5.582
     - 5.9
     - 6.0
   * - ``rsd_data``
     - 3.775
     - 4.1
     - 4.6
   * - ``miss_ready``
     - 2.508
     - 2.9
     - 3.3
   * - ``miss_valid``
     - 5.097
     - 5.4
     - 5.9
   * - ``miss_data``
     - 3.638
     - 4.0
     - 4.1
   * - ``pix_ready``
     - 4.404
     - 4.8
     - 4.8
   * - ``pix_valid``
     - 3.601
     - 4.0
     - 4.9
   * - ``pix_data``
     - 2.876
     - 3.2
     - 3.6

Timing exceptions
-----------------

Every exception in the constraints is written beside its reason there. The ones that
need an argument beyond the clocking are these:

.. list-table::
   :header-rows: 1

   * - Exception
     - Why it holds
   * - Divider and EN pins of the PLL: one ring period, no hold check (func)
     - ``cfg_regs`` changes the dividers only while EN is 0 and raises EN four ring cycles
       after a change, so the PLL never samples a moving divider. The assertion
       ``divider_static`` in ``cfg_regs`` and the PLL simulation model, which stops with an
       error on a divider change while EN is 1, hold this in every bench run.
   * - Hold through ``u_pll/LOCK``
     - LOCK reaches only the first stages and clears of the lock synchronizers in the
       core and ring domains. In func no register runs on ``ref_clk``, and in shift EN is
       held low by ``test_mode``, so LOCK is a constant 0 there (the PLL model drops LOCK
       while EN is 0).
   * - Ring to core, one core period, no hold check
     - The picture settings are copied only after the start request has passed its
       synchronizer and stay still until the acknowledge returns (``pic_ctrl``); the other
       paths are synchronizer inputs. The bench's start and reset runs exercise the
       handshake at random clock phases.
   * - Core to ring and scan inputs to ring flops, one ring period, no hold check
     - Outside synchronizers these are scan connections into the ring flops at the heads
       of the chains, which carry data only in shift, where every flop runs on
       ``ref_clk`` and shift mode times them.
   * - Reset pins: one core period (one ``ref_clk`` period in shift), no removal check
     - Both resets assert asynchronously and are released through synchronizers; in shift
       the synchronizers are bypassed and the tester holds the pins still.
   * - ``core_rst_n`` held at 1 in shift (case analysis)
     - The chains shift only with the core reset released, as the scan shift simulation
       holds it. Through the bypassed synchronizer it would clear every core flop and the
       lanes at once, and the lanes' views check their ``rst_n`` as setup and hold.

Power
-----

Power is sign-off's power check at the typical corner (1.2 V, 25 C), on each level's
final netlist with extracted parasitics and the activity of a testbench run without
cell delays, so glitches are left out. Both levels read the paced workload: the top
bench's ``+test=workload +mb_pace=540``, which offers one macroblock every 540 cycles,
and the lane bench's ``+test=workload +case=lane_workload_paced``, the same 240
macroblocks at the same pace as lane 0 takes them. The top counts each lane copy at the
lane's own run. The window runs from the first syntax word (lane: block descriptor)
taken to the last write response (lane: pixel word) taken, so power-on and the ring
programming before the traffic are left out. The checks document gives the runs and
their cost.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures are those of the record "Power breakdown", on release 1.4.1's layouts.
At the operating point the subsystem takes 125.8 mW, against 150.5 mW when the same
macroblocks come as fast as the subsystem takes them (208 cycles each). Data power falls
with the pace, the clock does not:

- The clock tree and the registers take 116.9 of the 125.8 mW: 36.6 mW in the clock
  class and 80.4 mW in the sequential class, which is mostly the registers' clock pins.
- Registers that hold their value through an enable feedback, with their clock running
  every cycle, take 12.9 mW in each lane and 11.6 mW at the top, 63.1 mW in all. Their
  outputs change in 0.40% (lane) and 1.01% (top) of cycles on average.
- The 17 clock gates of the RTL, all in the lane, stand in front of 2,054 of its 5,098
  registers (40.3%). Those registers take 1.19 mW, 0.58 uW each, against 4.89 uW for a
  register with an enable feedback. Their gates are open in 0.1% to 4.1% of the cycles.
  The top has no clock gate.
- At the top each lane has a block in flight in 59.6% to 60.0% of the cycles. In the
  other 40% it is quiet: no block in flight and no transfer or request at any of its
  ports, in one stretch of about 218 cycles a macroblock. In the lane bench's paced run,
  whose power the top counts for every copy, lane 0 is quiet in 24.8% of the cycles, in
  358 stretches of about 90 cycles, because that bench sends the lane's blocks evenly
  spaced where the dispatcher sends them in bursts.
- Every SRAM port's enable is high only in a cycle with a read or a write. The
  caches are enabled in 27.6% of the cycles, the write buffers' ports in 17.8% each and
  the row store in 0.6%. The eleven macros take 3.2 mW.
- The lane's clock tree has 1,383 cells (17,070 um2), 914 of them leaves, for the
  registers, the caches and the 176 copies that the flow makes of the RTL's 17 gates. The
  two trees take 34.9 mW, most of it in driving their wires and the sinks' clock pins.
- Leakage is 0.03 mW.

Candidates
~~~~~~~~~~

The candidates are listed in the order of their estimated saving at the operating
point. Every saving here is an estimate from the breakdown, not a measured result, and
the savings overlap: the second candidate saves less after the first.

.. list-table::
   :header-rows: 1
   :widths: 4 26 20 50

   * - #
     - Change
     - Saving (estimate)
     - Basis of the estimate
   * - 1
     - Clock gates for registers with an enable, inferred by synthesis in the lane and
       written in the RTL at the top
     - 50 mW (40%)
     - Each gated register falls from 4.89 uW (4.74 uW at the top) to the 0.58 uW of
       the registers behind the RTL's gates, less one gate of 5.2 uW (a plain register's
       power) for every 11.7 registers, as the flow copies the RTL's gates: 10.2 mW a
       lane and 9.1 mW at the top. The top's RTL gates cover 1,960 of its 2,440 such
       registers, about 7.3 mW of the 9.1 mW. The registers loaded on every cache read or
       write-buffer access (12% to 18% of cycles) will keep more of their clock than the
       0.58 uW assumes.
   * - 2
     - A clock gate at each lane's clock root, closed while the lane is idle
     - 36 mW alone and 17 mW after candidate 1 at the top's traffic; 22 mW and 10 mW in
       the figure that sign-off reports
     - The quiet share (40.2% at the top, 24.8% in the lane bench's run) of a lane's clock
       tree and register power (7.1 + 16.2 mW, less the 1.2 mW already gated), four
       lanes. After candidate 1 the registers' part is 2.1 mW plus 1.2 mW of gates.
   * - 3
     - Eight sinks a lane clock leaf in place of seven
     - 0.4 mW
     - 114 of the lane's 914 leaves go. The kit's Liberty sets a fanout limit of 8, which
       the clock scripts hold, so larger leaves are not open.
   * - 4
     - SRAM enables high only on an access
     - none
     - Already so at every port. Fewer accesses are the only lever, and the macros take
       3.2 mW.
   * - 5
     - Leakage
     - none
     - 0.03 mW at the corner that sign-off measures power at, and the kit has one
       threshold voltage.

The costs of each candidate follow. The clock limits are those of the specification:
5.1 ns of insertion and 0.7 ns of skew from ``u_pll/CLKOUT`` to every register and SRAM,
now 2.939 ns and 0.360 ns, with ``clk_out`` within 0.3 ns of the port registers' mean
and the lane budgets of Lane budgets.

**1. Gates for registers with an enable.** In the lane, synthesis replaces the enable
feedback of each group of registers that share an enable by one ``sg13g2_slgcp_1`` whose
``SCE`` pin takes ``scan_en``. The gate cell is on the synthesis script's do-not-use list
today and comes off it, and the equivalence proofs take synthesis's gating hints.

Synthesis infers no gate at the top, because it takes no enable of a register whose
clock passes a test clock mux, and every core register's clock passes
``u_clk_rst.u_core_clock_mux``. The top's gates are therefore the RTL's own
``clock_gate`` wrappers, added in release 1.5. Each stands in front of a group of
registers with one load condition, takes that condition as ``enable`` and ``scan_en`` as
``test_enable``, and leaves every register's value after each edge as it was with the
feedback. Where the exact condition is more than a few levels of logic from registers,
the gate takes a shorter condition that covers it, and the exact one stays in the data
(marked * below). The 39 gates cover 1,960 of the 2,440 registers with an enable.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 8 42

   * - Unit
     - Gate
     - Registers
     - Bits
     - Enable
   * - ``axi_rd``
     - ``u_gate_multiply``
     - ``mul_lane``, ``mul_entry``, ``mul_plane``, ``mul_tx``, ``mul_product``
     - 34
     - arbiter handshake
   * -
     - ``u_gate_queue``
     - ``queue``, 16 slots of 7 bits
     - 112
     - ``off_valid`` *
   * - ``axi_wr``
     - ``u_gate_job``
     - ``job_slot``, ``job_plane``, ``job_x``, ``job_y``
     - 24
     - tile handshake
   * -
     - ``u_gate_index``, ``u_gate_offset``, ``u_gate_address``
     - ``tile_index``, ``tile_offset``, ``dec_address`` and ``bg_address``
     - 105
     - each its own address step
   * -
     - ``u_gate_awaddr``, ``u_gate_aw_spare``
     - ``axw_awaddr``, ``aw_spare_address``
     - 64
     - AW register loaded, spare loaded
   * -
     - ``u_gate_wdata``, ``u_gate_w_spare``
     - ``axw_wdata`` and ``axw_wlast``, ``w_spare_data`` and ``w_spare_last``
     - 258
     - W register loaded, spare loaded
   * -
     - ``gen_beat_low[k].u_gate_beat_word``
     - word k of ``beat_low``, k = 0 to 2
     - 96
     - ``return_valid`` with ``return_index[1:0] == k``
   * - ``mv_pred``
     - ``u_gate_position``
     - ``mbv_x``, ``mbv_y``
     - 14
     - IDLE with ``mb_valid``
   * -
     - ``u_gate_above_b2``, ``u_gate_above_b3``, ``u_gate_above_right``
     - ``above_b2``, ``above_b3``, ``above_right_b2``
     - 96
     - FETCH steps 2, 3 and 4 *
   * -
     - ``gen_vec[k].u_gate_vec``
     - ``vec[k]``, k = 0 to 3
     - 128
     - PREDICT with ``pred_valid``, for block k or every block
   * -
     - ``u_gate_ram_vec``, ``u_gate_left``
     - ``ram_vec``, and ``left_b1``, ``left_b3``, ``above_left_b3``
     - 128
     - STORE, second STORE step
   * - ``pix_merge``
     - ``gen_held[k].u_gate_held``
     - ``held_word[k]``, k = 0 to 3
     - 216
     - lane k's handshake
   * -
     - ``u_gate_write``
     - ``wr_addr``, ``wr_data``, ``push_tile``
     - 64
     - any word held *
   * -
     - ``gen_queue[k].u_gate_entry``
     - ``queue[k]``, k = 0 to 3
     - 96
     - tile pushed at tail k
   * - ``syn_in``
     - ``u_gate_header``, ``u_gate_middle``, ``u_gate_high``
     - header fields and ``mvd_low``, ``mvd_middle``, ``mvd_high``
     - 137
     - the words that load them
   * - ``blk_dispatch``
     - ``u_gate_descriptor``
     - ``blk_data``
     - 164
     - macroblock waiting and no descriptor waiting *
   * - ``res_route``
     - ``u_gate_word``, ``u_gate_lane_data``
     - ``word_data``, ``rsd_data``
     - 144
     - port handshake, move to the lane register
   * - ``pic_ctrl``
     - ``u_gate_settings``
     - ``pic_w``, ``pic_h`` and the four bases
     - 80
     - synchronized start request

The other 480 keep their feedback: the ring domain's registers, groups under 8 bits,
counters and valids, the arbiter's, and ``axi_rd``'s offset stage and ``ARADDR``
(56 bits). Those two load in every cycle while idle, so a gate would be open about as
often as the clock runs.

- Timing: each gate's enable must settle before the gate's clock, which arrives earlier
  than the registers' by the leaf's latency (about 0.3 ns). At the top the enables are
  decodes of a few registers, or a port's valid or ready (``syn_valid``, ``res_valid``,
  ``axw_awready``, ``axw_wready``) through one or two gates, inside that port's input
  budget. In release 1.4.2 the top's worst setup path (+0.040 ns) ran from a write
  buffer's read data through the word multiplexer and the enable's feedback gate
  (0.58 ns) into ``axi_wr``'s beat registers. Each beat word now has its own gate,
  enabled from ``return_valid`` and ``return_index``, and loads the read data with no
  feedback gate. The top's timing must still be closed again on a new layout.
- Area and utilization: the feedback logic goes, up to one AND-OR gate (about 10 um2)
  a register, 26,000 um2 in a lane (6% of its cells), and about 225 gates (6,940 um2)
  come in. The lane would fall to about 51.4% and leave the 54.0% to 55.0% band, so the
  outline is derived again or the band is reviewed. At the top, synthesis with release
  1.4.2's lane views gives 12,509 cells and 4,032,220 um2 with the macros, against
  15,549 cells and 4,056,760 um2 before the gates. The top's standard cells fall from
  266,039 to 241,500 um2, about 49% of its present free rows, so the top's band is
  reviewed too.
- Test: in shift ``scan_en`` forces every gate on, as for the RTL's gates. In capture the
  gates follow their enables, so the enable logic is tested through them. ``test_mode``
  does not reach the lane.
- Clock tree: the new gates become tree nodes, each with its own leaves, and the flow
  copies each for every 16 of its registers as it does the RTL's gates. About half of
  a lane's sinks then arrive later by the gate's delay (about 0.2 ns), which is well
  inside 5.1 ns of insertion but moves the lane's mean latency. In release 1.4 a shift
  of 0.04 ns in that mean moved the top's lane taps and took the top's setup from
  +0.446 to +0.043 ns. The lane's views, its latency, the top's taps, the balance behind
  ``clk_out`` and the lane budgets are therefore derived again. The lane's leaves must
  keep room for a spare flop (seven sinks). The top's gates feed 14 to 164 registers
  each, and only the lane's flow copies gates before its tree is built, so the top's
  clock-tree scripts need the same step.

**2. Idle lane gate.** One ``sg13g2_slgcp_1`` stands at the lane's clock root, in the
lane, ahead of every register and both caches. The lane's ports and pins stay as they
are.

- Idle: the block queue, window walk, tag store's lookups, read pipe, filter,
  reconstruction and pixel output hold no block, no miss is outstanding, both fill
  buffers are empty with every credit returned, the residual FIFO is empty and no pixel
  word waits.
- A register ``busy`` holds the OR of these terms, taken from each unit's next state
  (the block queue's next count, for example), so that a transfer at edge k keeps the
  gate open from edge k + 1 on. Taken from the present state, ``busy`` would lag by a
  cycle, and an uncoded block taken into an idle lane would wait for the lane's next
  descriptor. ``busy`` resets to 1, so the first edge after reset always reaches the lane
  and sets its ready registers, and ``busy`` then falls by itself.
- Enable: ``busy | blk_valid | rsd_valid | fill_valid | !rst_n``, with the three valids
  straight from the lane's pins. The top drives them from its own registers, so a
  descriptor, a residual row or a fill beat that the top raises after edge k opens the
  gate for edge k + 1, the edge at which the lane takes it. No cycle is lost or added. A
  fill beat cannot reach an idle lane, because a miss outstanding keeps it busy, but its
  valid stays in the enable. Lanes have no write-response channel.
- While the gate is closed every register holds its value, so an idle lane's outputs
  are those it would hold with the clock running: ``blk_ready`` and ``rsd_ready`` high,
  no request, no credit pulse. This holds only where no register changes in an idle
  cycle. ``u_fill_write.write_slot`` does: it toggles at every edge and sets the caches'
  read and write slots, so it moves to a branch of its own behind a gate whose enable is
  tied high, at the gated tree's depth. ``row_assemble`` loads the caches' outputs at
  every edge, which holds only if a macro keeps its output while not enabled. The power
  job must show both, and that no other register changes in an idle cycle.
- Timing: the enable reaches the gate at the root, where the clock arrives earlier than
  at the lane's registers by the lane's own tree (1.5 ns in release 1.4, plus the gate's
  0.2 ns). Against input budgets of 4.8 ns (``fill_valid``), 4.6 ns (``blk_valid``), 3.8 ns
  (``rst_n``) and 3.1 ns (``rsd_valid``) this leaves about 0.76, 0.96, 1.76 and 2.46 ns for
  the OR, the wire and the gate's setup (0.09 to 0.26 ns at the slow corner). A missed
  enable would lose a transfer without a trace, since the ready outputs stay high, so the
  gate's clock-gating checks must pass in sign-off's timing at both corners, and the
  ``fill_valid`` and ``blk_valid`` budgets come down if they do not. Hold at the enable is
  safe: the gate's clock leads the launching registers' by 1 ns or more.
- Area: the gate, the branch for ``write_slot`` and about ten cells for ``busy`` and the
  enable.
- Test: ``SCE`` takes ``scan_en``, so the lane shifts with the gate open. ``busy`` is a scan
  register, so capture can open the gate.
- Clock tree: the lane's pre-clock-tree script copies every ``sg13g2_slgcp_1`` for each
  group of 16 sinks. The root gate is left out of it by name, since 256 copies at leaf
  level would leave the tree above them running while the lane is idle and take the
  saving to about 19 mW. The lane's tree is built below the one gate.
- Hardened views: the lane's LEF does not change, since its pins are fixed in their
  table. Its Liberty gains the gate's setup arcs from the three valids and ``rst_n``, and
  every clock-to-output arc grows by the gate's delay, about 0.2 ns. The lane's internal
  latency, the top's lane taps, the balance behind ``clk_out`` and the lane budgets are
  derived again.
- Gating at the top instead, in front of each lane's clock pin, would gate the same
  registers. It needs a new lane output for ``busy`` and four gates in the top's tree
  whose enables come from the lanes' outputs. We keep the gate in the lane.

**Idle lane gate as built (release 1.5).** The module ``idle_gate`` is instanced in
``mc_lane`` as ``u_idle_gate``. It holds ``busy`` and one ``clock_gate``, ``u_gate``, whose
output is the lane's gated clock ``lane_clk``. Every register and both caches run on
``lane_clk``. The gates in ``fill_buffer``, ``diff_filter`` and ``rsd_fifo`` now stand below it.
``u_fill_write.write_slot`` alone runs on ``slot_clk`` from ``u_slot_gate``, a ``clock_gate`` in
``mc_lane`` whose enable is tied high, so that it sees the same gate delay as the rest.

``busy`` loads the OR of one ``busy_next`` output from each of seven units. Each is taken
from the next-state logic that the unit's own registers load:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - ``busy_next`` is high when, after the edge
   * - ``blk_queue``
     - a descriptor is queued
   * - ``win_walk``
     - a block holds one of the two slots (from its take to its last read, which covers
       its lookups), a miss is outstanding (from its allocation until its line is
       filled, which covers the miss queue), ``read_walk`` has a window loaded or is
       walking (the edge of the last read counts, since its word is issued then), or
       ``row_assemble`` holds a word or a row
   * - ``fill_write``
     - either fill buffer holds a line, or a credit is still to be driven
   * - ``diff_filter``
     - the vertical pass is active, or a beat is loaded
   * - ``recon``
     - a sample beat is loaded
   * - ``rsd_fifo``
     - a residual row is held
   * - ``pix_out``
     - a word is reserved, from the filter's beat that ends it until the port takes it

The tag store has no term of its own. Its registers change only when the walk allocates
or clears, while a block holds a slot, and when a fill buffer writes the last word of a
line.

A few registers load at every edge, and each already holds that value when the gate
closes:

- ``row_assemble`` takes the caches' outputs at every edge. The macro changes its output
  only on a read, since the wrapper holds ``A_REN`` low on a write, and every read is
  followed by an open edge.
- The beat register of ``diff_filter``, the sample register of ``recon`` and ``pix_data``
  while ``pix_valid`` is low load from the stage before. After the last beat of a block
  they settle before the reserved word is taken. Straight after reset they would settle
  only at the third edge, so ``diff_filter``'s ``cur_index`` resets to 4. The reset state
  then gives output row 0, and every stage loads zeros.
- The ready registers and ``pix_space`` are set at the first edge after reset, which the
  reset value of ``busy`` opens.
- ``win_walk`` loads the window of the descriptor at the head of the block queue at every
  edge. The head changes only at a push or when the second descriptor moves up, and both
  leave a descriptor queued, so the next edge is open.

**3. Clock-tree leaves.** The lane takes seven sinks a leaf, one under the limit, so that
a spare flop can join any leaf (review case 45). Eight sinks would save about 0.4 mW and
take that room away, so we leave the leaves as they are. Fewer gate copies would save
more: each of the lane's 176 copies is a sink clocked every cycle.

**4. SRAM enables.** Nothing to change. A read that the lane discards would be the next
place to look, and none is known.

**5. Leakage.** Nothing to change at this corner.

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 builds candidates 1 and 2 and lays both levels out again on their outlines
of release 1.3. Sign-off reads, on the paced workload over the traffic window at the
typical corner, in the release run of ``v1.5`` (record Release 1.5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.2
     - Release 1.5
     - Bar
   * - Lane (lane bench's paced run)
     - 25.35 mW
     - 9.28 mW
     - 17 mW
   * - Top's own cells
     - 24.42 mW
     - 13.11 mW
     -
   * - Subsystem (top plus four lane runs)
     - 125.8 mW
     - 50.2 mW
     - 85 mW

Release 1.6, whose top has the mended RTL and buffers in front of its early clock gates,
reads 50.7 mW for the subsystem and 13.54 mW for the top's own cells (record Release
1.6).

The lane's sequential power fell from 16.21 to 3.81 mW and its clock tree's from 7.51 to
4.05 mW. In the lane bench's paced run the idle gate is open in 75.0% of the cycles, and
the inferred gates in 2.8% on average (record "Power breakdown", which gives the tables
by class, unit and gate). The saving, 75.6 mW, is larger than the plan's estimate for
both candidates together (about 60 mW, a subsystem of about 66 mW).

The top keeps 39 of its own gates in front of 1,960 registers. Synthesis takes no
enable behind the top's test clock multiplexer, so the top has no inferred gate. Leakage
stays under 0.01 mW at each level.

Comparing a later figure with this one holds only where the workload, the window, the
corner and the lane bench's traffic are the same. The record's header gives the SHA-256
of each DEF that it read, and ``make power-breakdown`` fails on other layouts. Since the
top counts every lane copy at the lane bench's run, a saving that depends on idle cycles
shows there at the lane bench's quiet share (24.8%), not at the top's (40.2%).

The plan had a review by a reviewer who had no part in it (review cases 52 to 63).

RTL freeze
----------

The RTL is frozen at commit 44bc386, the last change to ``rtl/``. By then every bench run
passes, coverage is 100% of lines at both levels and 100% (lane) and 99.7% (top) of
branches with no exclusion, the coverage check is part of CI, and both levels have been
routed to GDS and through sign-off. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and is listed here with it.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.4.1
     - STATUS bit 8, START_LOST, in ``cfg_regs``
     - A start written while one is pending was dropped with no trace, so software
       could not tell it from a start that waits. The change is made in the metal
       layers only, on the spare cells of release 1.4 (see Spare cells).
   * - 1.5
     - The idle clock gate in each lane: ``idle_gate`` (``u_idle_gate``) with ``busy`` and the
       gate ``u_gate`` in front of every register and both caches, ``write_slot`` on its own
       always-enabled gate ``u_slot_gate``, a ``busy_next`` output from seven units, and
       ``diff_filter``'s ``cur_index`` reset to 4 (see Power, Idle lane gate as built).
     - The record "Power breakdown" puts 116.9 of the 125.8 mW in the clock tree and the
       registers, and a lane is quiet in 24.8% (lane testbench) to 40.2% (top) of its
       cycles. The specification's Power section, candidate 2, estimates 22 mW in the figure
       that sign-off reports.
   * - 1.5
     - Clock gates in front of the enable groups of ``axi_rd``, ``axi_wr``, ``mv_pred``,
       ``pix_merge``, ``syn_in``, ``blk_dispatch``, ``res_route`` and ``pic_ctrl``, with
       ``scan_en`` routed to them (see Power, Candidates)
     - The record "Power breakdown" shows 2,440 of the top's 3,161 registers holding
       their value through an enable feedback with the clock running every cycle,
       11.56 mW of the top's 24.42 mW at the operating point. Synthesis takes no enable
       of a register behind the top's test clock mux, so it cannot put gates there.
   * - 1.5
     - START_LOST is built from the RTL with the rest of the top, no longer as a change
       on release 1.4's spare cells
     - The top's layout is built again for the clock gates, so the change on metal only
       has no base left, and a register on a spare flop stood on no scan chain.
   * - 1.6
     - ``ring_node`` frames every transaction that passes, and decodes only the data
       frame of a request to node 5
     - Another node's data frame, or a response's, was taken for a header, so the next
       header became write data or a read answer (bench run ``ring_framing``).
   * - 1.6
     - STATUS.BUSY in ``cfg_regs`` is the synchronized acknowledge or a picture whose end
       has not yet been judged
     - Two ring cycles at the end of every picture read BUSY low with neither DONE nor
       ABORT set (``status_poll``).
   * - 1.6
     - ``axi_wr`` counts write responses at their handshake and flags the last one and any
       error there; ``pic_ctrl`` takes the done toggle and the picture's error at that
       edge, and only the joint reset clears them
     - A core reset within two core cycles of the last write response gave ABORT, and one
       within ten cycles lost AXI_ERR (``late_reset``).
   * - 1.6
     - PLL_DIV takes its default while the ring is in reset and on the node's first cycle
       out of it, and EN rises four cycles later
     - The default overwrote a PLL_DIV write in the node's first transaction after a joint
       reset, and a PLL_CTRL write there set EN in the cycle in which the dividers moved
       (``joint_reset_pll``; review case 18).
   * - 1.6
     - ``clk_rst``'s lost-lock flag, which holds the core in reset, also sets
       STATUS.LOCK_LOST through a synchronizer (``u_lock_lost_sync``)
     - A LOCK dropout between two ring edges held the core in reset with LOCK_LOST clear
       (``lock_dropout``).
