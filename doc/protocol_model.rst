Protocol models
===============

The miss, fill and replacement protocol of the lane caches is checked with two
Murphi models in ``model/murphi``, run by ``make model`` with Rumur. Each model is
cut to the smallest size at which requests collide, and each finishes in under
five minutes on four threads. The verifiers are compiled with ``-O2 -mcx16``.
Idle fields are undefined, so that an empty register or queue slot is one state.

Both models are cycle based. One rule firing is one clock edge, and the inputs of
the edge (a beat from memory, a miss taken by the arbiter, a block from
``blk_queue``) are chosen freely, so every latency and every gap is covered. A
message that its receiver does not expect (a fill beat for a busy buffer or for an
entry that did not miss, a credit that is already held, a beat with no burst
queued, RLAST on the wrong beat) fails an assertion.

Messages model
--------------

``messages.m`` holds two lanes, ``miss_arb``, ``axi_rd`` with its burst queue and
credits, the R input register, the fill-bus register, the lanes' input registers
and fill buffers, and a memory with one AXI ID.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Lanes
     - 2
     - 4
   * - Outstanding misses per lane
     - 2
     - 8
   * - Tiles
     - 2
     - any
   * - Bursts queued in ``axi_rd``
     - 4
     - 32
   * - Fill spacing
     - 2 edges
     - 20 cycles

A lane misses a tile by marking an idle entry pending and queueing the miss. The
arbiter grants round-robin from the lane after the last one granted, skips a lane
within its spacing, and grants only when ``axi_rd`` has room for both bursts.
Each grant queues the reference burst and then the background burst. Memory takes
AR requests at any time and returns the bursts in order, with any gap before or
between beats. A lane's fill buffer finishes its line after any delay and sends a
one-cycle credit for that picture.

It checks:

- ownership: a first beat is accepted only while its lane and picture hold a
  credit, and a beat reaches a lane only while that picture's buffer is free and
  only for the entry that missed;
- data: the line written into an entry carries its own tile and picture, for both
  pictures;
- order: the two beats of a line come from one burst, RLAST is on the second beat,
  and a lane waiting at the arbiter is passed over at most once;
- deadlock: from every reachable state, a state with no miss pending can be
  reached.

It leaves out the lanes' lookup, pinning and reads (the lane model has them), the
write side, and the timing of the line write, which may take any number of edges.
Addresses are reduced to a tile and a picture.

Lane model
----------

``lane.m`` holds one lane's cache pipeline: the phase bit, the tag store with its
valid and filled bits, the victim pointer, the pin masks of the block being read
and the block being looked up, the lookup walk, the read walk, the miss queue to
the arbiter, one fill buffer per cache with its credit, and both caches' words.
The top side returns the beats of the lane's misses in miss order, reference line
before background line, and takes a first beat only with a credit.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Tag entries
     - 3
     - 32
   * - Tiles
     - 4 (symmetric)
     - any
   * - Tiles in a block's window
     - 2
     - up to 12 (luma) or 16 (chroma)
   * - Words in a line
     - 2, one per beat
     - 8, four per beat
   * - Misses waiting for the arbiter
     - 2
     - 8
   * - Blocks in the pipeline
     - 2
     - 2

With three entries and two tiles a block, the block being read and the block being
looked up together can pin every entry, so the lookup's wait for a victim is
reached, and so is the wait for a full miss queue. The only stalls are the ones
that the specification states (a read waits for its line to be filled, the lookup
waits for a free victim, a block that starts a picture waits for an empty pipeline),
plus the wait for a full miss queue.

It checks:

- a line is never replaced while a block in the lane pins it, and a pending line
  is always pinned;
- every read returns the words of its own tile, written since the line was
  allocated, in both caches;
- no tile is held by two entries, so a pending line is never allocated twice, and
  a pending line is never chosen as victim;
- reads use only read slots and fill writes only write slots;
- the lookup waits for a victim only while another block is being read, and the
  pipeline can always drain;
- the first read of a block whose lines all hit leaves at most three edges after
  the block could start, and a line's first word is written at most two edges
  after the beat enters the lane's input register;
- valid bits are never cleared while a line is pending.

It leaves out the rows and columns of a window, clamping, the row assembler and
everything after the caches. A block's reads are the words of its tiles in order,
which has the same pins and waits as the row order. Picture data are not told
apart, because the first block of a picture undefines every cache word, so a read
of a line not filled since then fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time (4 threads)
   * - ``messages``
     - pass
     - 7,561,792
     - 28,563,904
     - 127 s
   * - ``lane``
     - pass
     - 2,893,386
     - 8,813,499
     - 126 s
   * - ``messages``, memory reorders bursts
     - fails as expected
     - 8,638
     - 17,802
     - 0 s
   * - ``messages``, RREADY as first written
     - fails as expected
     - 33,296
     - 81,256
     - 0 s

About 26 s of each passing run is the search, and the rest is the proof of the
liveness property. ``make model`` takes about 4.5 minutes in all and fails if a
passing model finds an error, runs past five minutes, or if a variant that must
fail does not fail with its own property.

To show that the properties are not empty, we also ran the lane model with one
rule broken at a time. Each was caught in under a second: pins of the block being
looked up ignored, pins of the block being read ignored, first beats taken without
a credit, reads of a valid but unfilled line, an entry marked filled after one
cache, a start of picture without waiting, and a hit bound of two edges.

Findings
--------

RREADY one beat late
~~~~~~~~~~~~~~~~~~~~

The rule as first written (RREADY high when the head burst's lane and picture hold
a credit, or while a burst's second beat is expected) lets in a first beat with no
credit. RREADY is a register, so the logic that sets it for the next cycle does
not yet know whether a beat is accepted at this edge. The model's trace:

#. Lane 0 misses two tiles, and both misses are granted, so four bursts are queued
   (reference and background of tile A, then of tile B).
#. Memory returns the four bursts back to back.
#. At the edge where the background line of A takes its second beat, RREADY for
   the next cycle is set because a second beat was still expected.
#. The reference beat 0 of B is accepted at the next edge, while lane 0's
   reference buffer still holds line A and no credit is held.

Fix, now in the model: RREADY for the next cycle is set only when the next expected
beat can be taken and, while RREADY is high, the beat after it can be taken as
well. A beat can be taken when it is a second beat, or a first beat whose lane and
picture hold a credit. Back-to-back bursts to different lanes or pictures still
run at one beat a cycle.

Testbench case: in one lane, a block misses two tiles. The memory model holds the
data of the first read burst until the fourth burst of the pair has been
requested (about 100 cycles for the first, 60 for the rest), then drives RVALID
high without gaps. RREADY must drop after the fourth beat until the lane's
reference credit returns, the 5-cycle fill assertion must hold, and every output
word must match the reference model.

Bursts returned out of order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a memory that may return any issued burst first, the model fails its data
check with one miss: the background burst returns first, ``axi_rd`` routes it by
the head of its queue to the reference buffer, and the entry's reference line
holds background data. This is why every read uses one AXI ID and the interface
requires the fabric to return read data in request order.

Testbench case: the AXI memory model returns read bursts strictly in order while
its latency varies from burst to burst (for example 60 cycles, then 20), and the
bench checks that R data arrive in AR order. A reordering memory is not a case
the design must survive.

Hit timing counted from the take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification counts the 7 cycles of an all-hit block from the edge at which
``win_walk`` takes it. A block is taken for lookup while the previous block is
still being read, and its reads wait for that block's reads, so the rule fails:
block A misses two tiles and waits for its fills, block B with the same window
is taken and hits every line, and B's first read leaves long after B was taken.
We count instead from the later of the take and the edge at which the previous
block's last read leaves. From there the first read leaves at the second or third
edge, and its data return one edge later, within 7. The lane's assertion must use
this start.

Testbench case: in one lane, a block whose lines all miss, then at once a block
with the same vector (all hits), with 60 cycles of read latency. The lane's
assertion must hold and the output must match the reference model.

Decisions
---------

These rules are not stated in the specification. The models use them and pass.

- A tag written at an edge is seen by the match in the next cycle, so the next
  tile, of the same or the next block, finds the pending entry and sends no
  second miss.
- The read of a tile waits until its lookup has recorded the entry. There is no
  bypass from the match to the read address in the same cycle.
- The next block is taken at the edge at which the last tile of the previous
  block is looked up, and becomes the block being read at the edge at which the
  previous block's last read leaves. Its pins stay in force until that edge, and a
  victim chosen in that cycle still sees them.
- The victim pointer moves to the entry after the victim. Invalid entries have no
  priority over unpinned filled ones.
- The lookup also waits while the lane's miss queue to ``miss_arb`` is full. The
  wait cannot deadlock, because fills never depend on the lookup.
- A block with the first-of-picture flag is taken only when no block is being read
  or looked up. At that point no line is pending.
- The lane's input register is the first beat register of the fill buffer. Word 0
  is written at the first write slot after the beat is in it, and each later word
  at the first write slot at which its beat is present and the word before it is
  written. The credit leaves when the last word is written.
- An entry is marked filled at the edge at which the second cache writes the
  line's last word. A read in the following read slot sees it.
- ``axi_rd`` takes a credit when a first beat leaves the R input register. The
  grant of ``miss_arb`` needs room for both bursts in the queue.

Limits
------

The models use far fewer entries, tiles, words and lanes than the design, and a
fill spacing of two edges. The properties do not depend on those numbers, but a
fault that needs, for example, more than two misses queued per lane or three
blocks' worth of pins would not be seen. The deadlock check proves that a state
with nothing pending can always be reached, which excludes a stuck design but not
starvation under an unfair memory. Throughput is not checked.
