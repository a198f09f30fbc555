Ickworth-MC interface
=====================

This document gives everything that can be seen at the ports of ``ickworth_mc`` and
``mc_lane`` and in the ring registers. Every valid/ready port transfers a word at a
rising clock edge where both are high. A source holds its word and valid until the
transfer. Bits are numbered from 0 at the least significant end.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     -
     - 27 MHz PLL reference; scan clock in shift mode
   * - ``ring_clk``
     - in
     - 1
     -
     - 25 MHz ring clock, asynchronous to the core clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low; ARESETn of both AXI interfaces
   * - ``clk_out``
     - out
     - 1
     -
     - core clock forwarded to the blocks that drive the syntax, residual and AXI ports
   * - ``syn_valid``, ``syn_ready``, ``syn_data``
     - in, out, in
     - 1, 1, 64
     - core
     - syntax words
   * - ``res_valid``, ``res_ready``, ``res_data``
     - in, out, in
     - 1, 1, 72
     - core
     - residual rows
   * - ``axr_arvalid``, ``axr_arready``, ``axr_araddr``, ``axr_arlen``, ``axr_arsize``, ``axr_arburst``
     - out, in, out, out, out, out
     - 1, 1, 32, 8, 3, 2
     - core
     - AXI4 read address
   * - ``axr_rvalid``, ``axr_rready``, ``axr_rdata``, ``axr_rresp``, ``axr_rlast``
     - in, out, in, in, in
     - 1, 1, 128, 2, 1
     - core
     - AXI4 read data
   * - ``axw_awvalid``, ``axw_awready``, ``axw_awaddr``, ``axw_awlen``, ``axw_awsize``, ``axw_awburst``
     - out, in, out, out, out, out
     - 1, 1, 32, 8, 3, 2
     - core
     - AXI4 write address
   * - ``axw_wvalid``, ``axw_wready``, ``axw_wdata``, ``axw_wstrb``, ``axw_wlast``
     - out, in, out, out, out
     - 1, 1, 128, 16, 1
     - core
     - AXI4 write data
   * - ``axw_bvalid``, ``axw_bready``, ``axw_bresp``
     - in, out, in
     - 1, 1, 2
     - core
     - AXI4 write response
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - ring frames from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - ring frames to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes: test clock muxes select ``ref_clk``, reset synchronizers bypassed, PLL EN held low
   * - ``scan_en``
     - in
     - 1
     - ``ref_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``ref_clk``
     - scan chains; ``scan_out`` is 0 before scan insertion

The supply pair ``VDDA`` and ``VSSA`` of the PLL has pins on the south edge and no
logic port.

AXI4 has no ID signals: the read master and the write master each use one ID, which
the fabric ties. Every burst is two beats of 16 bytes, INCR, aligned to 32 bytes
(``ARLEN = AWLEN = 1``, ``ARSIZE = AWSIZE = 4``, ``ARBURST = AWBURST = 1``, ``WSTRB`` all
ones). The fabric must return read data in the order of the requests. Reads come in pairs,
the reference tile and then the same tile of the background picture, and writes in
pairs, the decoded tile and then the same tile of the background update. At most 32
read bursts are outstanding. ``ARCACHE``,
``ARPROT`` and their write twins are the fabric's to tie.

Syntax words
------------

The syntax port carries, for each macroblock in raster order, a header word and
then the extra words of its type. A picture has exactly ``W H`` macroblocks.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - 15:0, 31:16
     - difference of vector 0, x and y (ignored for P_Skip)
   * -
     - 33:32
     - macroblock type: 0 P_Skip, 1 P_16x16, 2 P_8x8, 3 decoded as P_Skip
   * -
     - 39:34
     - coded-block pattern: bit k set when block k has a residual (0 to 3 luma, 4 Cb, 5 Cr); taken as 0 for P_Skip
   * -
     - 63:40
     - 0
   * - P_8x8, second word
     - 31:0, 63:32
     - differences of vectors 1 and 2 (x in the low half of each)
   * - P_8x8, third word
     - 31:0
     - difference of vector 3; bits 63:32 are 0

``syn_ready`` is registered and is never high in two cycles running, so the port takes at
most one word every two cycles, which is far above the three words a macroblock needs.
After the last macroblock's header it still takes the two further words of a final
P_8x8, and then stays low until the next picture.

Residual rows
-------------

Each residual word is one 8-sample row of a coded block: sample ``k`` (0 at the left)
in bits ``9k + 8`` to ``9k``, signed. A coded block sends its rows 0 to 7 in order, and
blocks come in syntax order. Uncoded blocks send nothing. Like ``syn_ready``,
``res_ready`` is registered and takes at most one row every two cycles.

Register ring
-------------

The ring runs on ``ring_clk``. A frame present on ``ring_in`` leaves on ``ring_out`` one
cycle later, changed only when the frame is addressed to this node. A transaction is
two frames on consecutive cycles: a header and a data frame.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - node (``ickworth_mc`` answers to node 5)
   * - 11
     - 1 write, 0 read
   * - 10
     - response: 0 on a request; the addressed node sets it
   * - 9
     - error: set by the node for an unknown register
   * - 8
     - 0
   * - 7:0
     - register

The addressed node answers a request in place. For a write it takes the data frame
and forwards it unchanged; for a read it replaces the data frame with the
register's value (0 for an unknown register). Frames that are responses already,
or that name other nodes, pass unchanged. A second header that arrives in the data
cycle is taken as data. Frames that arrive in the first two ring cycles after
``ring_rst_n`` rises are dropped, with nothing on ``ring_out``; a write to an unknown
register also gets the error bit and forwards its data unchanged.

Registers
~~~~~~~~~

All registers are 16 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D43
     - constant
   * - 0x01
     - CTRL
     - W
     - 0
     - bit 0: writing 1 requests a start; reads as STATUS.START_PENDING
   * - 0x02
     - STATUS
     - RO, W1C
     - 0
     - 0 BUSY, 1 DONE, 2 LOCK, 3 LOCK_LOST, 4 START_PENDING, 5 REJECT, 6 AXI_ERR,
       7 ABORT, 8 START_LOST. DONE, LOCK_LOST, REJECT, AXI_ERR, ABORT and START_LOST
       are sticky and cleared by writing 1.
   * - 0x03
     - PIC_SIZE
     - RW
     - 0
     - 7:0 width W, 15:8 height H, in macroblocks
   * - 0x04
     - REF_BASE
     - RW
     - 0
     - address bits 31:16 of the reference picture
   * - 0x05
     - BGIN_BASE
     - RW
     - 0
     - the background picture that is read
   * - 0x06
     - DEC_BASE
     - RW
     - 0
     - the decoded picture that is written
   * - 0x07
     - BGOUT_BASE
     - RW
     - 0
     - the background update that is written
   * - 0x08
     - PLL_CTRL
     - RW
     - see below
     - bit 0 EN; bits 15:1 read 0
   * - 0x09
     - PLL_DIV
     - RW
     - see below
     - 4:0 DIVR, 12:5 DIVF, 15:13 DIVQ; a write is ignored while EN is 1

PLL_CTRL and PLL_DIV reset only when ``ring_rst_n`` and ``core_rst_n`` are low at the same
time. EN then reads 0; on the first ring cycle after the ring leaves reset PLL_DIV
takes 0x4C44 (DIVR 4, DIVF 98, DIVQ 2), and EN is set four cycles after that. A
PLL_CTRL write during those four cycles takes effect and ends the sequence.

A start writes the settings of PIC_SIZE and the four bases into a snapshot, which the
core copies when it takes the start. A start written while START_PENDING is set is
ignored, the pending start and its snapshot are kept, and START_LOST is set (never
REJECT, since an ignored start is not checked), so that software can tell that a start
did not take. START_LOST resets with the ring, as REJECT does, and a CTRL read still
returns START_PENDING alone. BUSY is high from the core's take of a start to the last
write response of its picture. At that point DONE is set, together with AXI_ERR if any
response of the picture was an error. A core reset that ends a picture sets ABORT and
not DONE; the core reports a finished picture by a toggle that only the joint reset
clears, so the ring can tell the two apart exactly. After a ring reset alone, BUSY still
follows the core, and the DONE of a running picture is lost. A pending start is dropped,
unless the core has already taken it, and then it runs to its end on its own settings. A
ring reset clears the ring's copy of LOCK, so a read in the node's first transaction
after a ring reset may return LOCK 0. A start is rejected at its write (STATUS.REJECT
set, START_PENDING not set, no picture) when W or H is 0 or over 128, or when the
decoded or background-update picture overlaps any of the other three pictures, each
taking ``384 W H`` bytes from its base: two bases closer than ``ceil(3 W H / 512)``
units of 64 KiB overlap. Every picture must end below 2^32, that is
base + ceil(3 W H / 512) at most 65,536. The start checks do not cover a picture that
runs past the top.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a miss and a fill on one line in a lane
     - the lookup finds the entry matching and not filled, and the read waits for the
       fill; no second miss is sent
   * - two blocks in a lane needing one line
     - one miss; both blocks pin the entry, and the line stays until both are read
   * - two lanes' misses at the arbiter in one cycle
     - round-robin from the lane after the last one granted; a lane granted in the
       last 20 cycles waits
   * - two lanes' words at the pixel merge in one cycle
     - round-robin; each word lands in its own tile's slot, so the order is free
   * - a ring write during a picture
     - the register changes at once; the running picture uses the copy taken at its
       start
   * - a start during a picture
     - START_PENDING stays set until the picture is done and the core takes it; a
       further start written while it is set is ignored and sets START_LOST
   * - a start during a core reset
     - START_PENDING stays set; the core takes the start after it leaves reset
   * - a core reset in the few cycles after the core takes a start, before STATUS
       shows BUSY for it
     - either the start stays pending and the core takes it again after the reset,
       from its first macroblock, or it counts as taken and ABORT is set; never both
   * - a PLL_DIV write while EN is 1, or in the ring cycle in which the reset
       sequence sets EN
     - ignored
   * - a W1C of a sticky STATUS bit in the ring cycle in which the bit is set
     - the bit stays set
   * - a read error or write error response
     - STATUS.AXI_ERR is set; the beat's data are used as they are and the picture
       completes

Lane ports
----------

``mc_lane`` has one clock, ``clk``, and the synchronized core reset ``rst_n``. Every data
input and output is registered inside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``blk_valid``, ``blk_ready``, ``blk_data``
     - in, out, in
     - 1, 1, 164
     - north
     - block descriptors
   * - ``rsd_valid``, ``rsd_ready``, ``rsd_data``
     - in, out, in
     - 1, 1, 72
     - north
     - residual rows of the lane's coded blocks
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - clock and reset
   * - ``fill_valid``, ``fill_pic``, ``fill_beat``, ``fill_entry``, ``fill_data``
     - in
     - 1, 1, 1, 5, 128
     - south
     - fill beats; no ready, since credits guarantee space
   * - ``fill_credit``
     - out
     - 2
     - south
     - one-cycle pulse when the reference (bit 0) or background (bit 1) fill buffer is free again
   * - ``miss_valid``, ``miss_ready``, ``miss_data``
     - out, in, out
     - 1, 1, 24
     - south
     - misses
   * - ``pix_valid``, ``pix_ready``, ``pix_data``
     - out, in, out
     - 1, 1, 54
     - south
     - output words
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - scan; ``scan_out`` is 0 before scan insertion

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``blk_data``
     - 1:0
     - plane: 0 Y, 1 Cb, 2 Cr
   * -
     - 9:2, 17:10
     - block column and row, in 8-sample units of the plane
   * -
     - 25:18, 33:26
     - picture width W and height H in macroblocks
   * -
     - 34
     - coded
   * -
     - 35
     - first block of the picture in this lane
   * -
     - 67:36, 99:68, 131:100, 163:132
     - vectors 0 to 3 (x in the low 16 bits of each)
   * - ``miss_data``
     - 1:0, 9:2, 18:10, 23:19
     - plane, tile column, tile row, entry
   * - ``pix_data``
     - 1:0, 9:2, 18:10, 21:19, 53:22
     - plane, tile column, tile row, word, four samples (leftmost in 29:22)

A luma block's ``blk_data`` carries its own vector in all four places. The fill
beat's ``fill_data`` is the R beat as it came from memory.

Lane reset
~~~~~~~~~~

While ``rst_n`` is low, every output of the lane is 0 (``miss_data``, ``pix_data`` and
``scan_out`` included), and every input but the clock is ignored. The outputs keep these
values until the first rising edge after ``rst_n`` rises. ``blk_ready`` and ``rsd_ready``
rise at that edge, so a descriptor or residual row offered in the first cycle after reset is
taken at the second edge. After reset the lane holds no tag, its replacement pointer is 0,
and the sender of fill beats holds one credit for each picture. Outside reset,
``miss_data`` and ``pix_data`` have no defined value while their valid is low.

We count edges from the first rising edge after reset, which is edge 1. Odd edges end a
read slot of the caches and even edges end a write slot.

Fill lines and credits
~~~~~~~~~~~~~~~~~~~~~~

A line is beat 0 and then beat 1 of one picture for one entry. Beat 0 is sent only while
the sender holds a credit for that picture, and beat 1 may follow after any gap. Each
picture's lines come in the order of the misses. The two pictures are independent, so a
miss's background line may come before its reference line, although the top always sends
the reference line first.

For a line whose beat 0 reaches the lane at edge ``a`` and beat 1 at edge ``b``:

- word 0 is written at the first write slot after ``a``, and words 1 to 3 at the three
  write slots that follow,
- word 4 is written at the first write slot after both ``b`` and the edge of word 3, and
  words 5 to 7 at the three write slots that follow,
- ``fill_credit`` for the picture is high in the one cycle after the edge of word 7 and
  low in every other cycle.

The entry is filled at the later of its two lines' word 7 edges, and a read in the
following read slot sees it. A miss is outstanding from its transfer until its entry is
filled.

Misses
~~~~~~

Misses leave in the order of the lookups that found them. Each carries the entry that the
replacement rule gives (Ickworth-MC specification, section Tag store and lookup), from a
pointer that is 0 after reset and that a first-of-picture block does not move. The rule
counts the pins of the previous block until its last read leaves, which the ports do not
show. That block pins its lines at least while one of them is not filled, and no longer
once all its words have left. Between the two, either outcome is correct.

Output words
~~~~~~~~~~~~

Blocks leave in the order of their descriptors, sixteen words each. A luma block gives
words 0 to 7 of its upper tile and then of its lower tile. A chroma block gives its
quadrants 0 to 3 in turn, each as its four rows from the top, so quadrant 0 gives words 0,
2, 4 and 6 of the upper tile and quadrant 1 gives words 1, 3, 5 and 7.

Capacity
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Held by the lane
     - At most
     - Made up of
   * - blocks whose reads have not finished
     - 4
     - two in ``blk_queue``, the block being looked up and the block being read
   * - residual rows
     - 8
     - the rows of one coded block
   * - outstanding misses
     - 8
     - misses sent and not yet filled

``blk_ready`` is high whenever the lane holds no block, and ``rsd_ready`` whenever it also
holds no residual row.

First output word
~~~~~~~~~~~~~~~~~

The 7-cycle rule for hits is seen only inside the lane, where an assertion holds it. At
the ports it fixes when an idle lane gives a block's first output word. Take a block whose
descriptor is transferred at edge ``t`` when every word of the earlier blocks has left,
with ``pix_ready`` high until its first word and, if it is coded, its eight residual rows
taken before ``t``. The lane takes the block at ``t + 2``, and its first read leaves at
the first read slot from ``t + 4``. If the block's windows lie in one line, that read also
waits for the first read slot after the line is filled. The first output word is
transferred ``F`` edges after the first read, with ``F`` set by the number of cache words
that one row of the first unit's window covers after clamping:

.. list-table::
   :header-rows: 1

   * - Plane
     - Words a row
     - ``F``
   * - luma
     - 1, 2, 3, 4
     - 28, 34, 40, 50
   * - chroma
     - 1, 2
     - 12, 16

These figures hold for a block whose lines are all filled before its first read, and for
a block whose windows lie in one line.
