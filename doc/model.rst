Reference model and test cases
==============================

The reference model, ``model/mc_model.py``, computes bit for bit every picture that
Ickworth-MC writes. Given a picture's syntax words, its residual rows and its reference
and background pictures, it returns the reconstructed picture, which is both the
decoded picture and the background update. It is plain Python 3 with the standard
library only, and ``make cases`` writes every case in a few seconds.

What the model covers
---------------------

The model follows the data path of the Ickworth-MC specification and interface:

- syntax words to macroblock types, coded-block patterns and vector differences,
- motion-vector prediction from the neighbour table and the distance rule, with D in
  place of an unavailable C, unavailable neighbours as (0, 0), and vectors modulo 2^16,
- the six blocks of a macroblock and their units (one luma unit, four chroma quadrants),
- clamped windows, the luma filter and the chroma bilinear filter on the difference,
  and the background sample added back at the integer position,
- residual, clip, and the pictures tiled in memory with their tile addresses.

It also packs block descriptors and lists the tiles of each unit's window. It has no
notion of time: lane choice, cache contents, misses and the order of writes are the
testbench's to check. A ``Statistics`` object, when passed in, counts phases, clamped
windows, rounding ties and clipped samples, which the tests use to show that each
case exercises what it is meant to.

Details the model settles
-------------------------

- Type 3 is P_Skip in every respect. It is one word, and its vector difference and
  coded-block pattern are ignored.
- Chroma quadrant ``q`` of a block at ``(bx, by)`` starts at
  ``(8 bx + 4 (q mod 2), 8 by + 4 (q div 2))``, uses vector ``q``, and takes the residual
  samples of rows ``4 (q div 2)`` to ``4 (q div 2) + 3`` and columns ``4 (q mod 2)`` to
  ``4 (q mod 2) + 3``.
- The luma filter at phase 3 has a tap at +3, so output column 7 needs the sample at
  ``ix + 10``. The 12-sample luma window therefore starts at ``ix - 1`` when the phase
  of that axis is 3, and at ``ix - 2`` otherwise. The expected pictures are the
  specification's sum over the taps, whichever window holds them.
- Reserved syntax bits are 0 in every case, and the model rejects a word where they
  are not.

Case files
----------

Each case is a folder under ``tests/cases/``. All files are hexadecimal text, one word
a line, and the memory images are in ``$readmemh`` form.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``meta.hex``
     - 32-bit words: the number of pictures ``P``, then for each picture ``W``, ``H``,
       the reference, background-in, decoded and background-update bases (in 64 KiB
       units), the number of syntax words and the number of residual rows
   * - ``syn.hex``
     - the 64-bit syntax words of all pictures in order
   * - ``res.hex``
     - the 72-bit residual rows of all pictures in order; a case without residual has
       one zero line, and its counts in ``meta.hex`` are 0
   * - ``mem_in.hex``
     - 128-bit memory words with ``@`` lines in 16-byte words: the reference and the
       background-in picture of the first picture
   * - ``expect.hex``
     - the decoded picture of each picture at its decoded base, in the same form; the
       background update must hold the same data at its own base
   * - ``README.txt``
     - one line saying how the folder is generated

A later picture reads only pictures that an earlier one wrote, and no picture of a
case is written over another, so the final memory holds every expected picture. The
bases keep inside the testbench's 16 MiB.

The input pictures are smooth gradients with pseudo-random detail. The reference
differs from the background only in a few rectangular objects (textured, shifted in
level, impulses of 1 to 16, or extreme values 0 and 255), so the difference is
non-zero in places and zero elsewhere.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - W x H
     - What it exercises
   * - ``workload``
     - 120 x 2
     - Two rows of 1080p macroblocks: mostly P_16x16 and P_Skip with small vectors,
       some P_8x8, mixed coded-block patterns, P_16x16 in the last column of both rows,
       and vectors past every picture edge at a few places. The testbench's throughput
       run.
   * - ``phases``
     - 4 x 4
     - P_8x8 everywhere, 64 luma vectors covering all 64 chroma phases and so all 16
       luma phases, with rounding ties and clipping at both ends.
   * - ``edges``
     - 3 x 2
     - Vectors far past every edge and corner, including -32768 and 32767, and
       windows partly outside the picture.
   * - ``mvpred``
     - 5 x 4
     - P_8x8 nearly everywhere. Every block of the neighbour table picks A, B and C
       somewhere, C is replaced by D in the last column and missing in the top row, and
       one prediction needs the 17-bit distance sums. A P_16x16 and a P_Skip macroblock
       in the last column of rows 2 and 3 pick D, which differs from the block-3 vector
       of the macroblock above, so a D register that is loaded too late shows.
   * - ``skip_uncoded``
     - 4 x 3
     - P_Skip and type 3 with non-zero ignored fields, and uncoded blocks mixed with
       coded ones.
   * - ``two_pictures``
     - 4 x 2
     - Two pictures. The second reads the first's decoded picture as its reference and
       its background update as its background, so its difference is zero everywhere.
   * - ``lane_evict``
     - 6 x 4
     - Written by its own script (``tests/cases/lane_evict/make_case.py``) from the
       model. In every lane a block S fills twelve entries, two blocks fill sixteen
       more, and a block P hits eight of S's lines after missing its top-left tile X,
       whose read burst the bench holds back until the next block K has asked for its
       first tile D. The victim pointer then stands on S's first line, which P still
       needs: a lane that does not pin P's hits hands it to D, and P's words come out
       wrong. The bench's ``misses`` run uses this case in all four lanes.
   * - ``small``
     - 2 x 1
     - One P_16x16 and one P_8x8 macroblock, for reset and back-pressure runs.
   * - ``single``
     - 1 x 1
     - One coded P_8x8 macroblock, 24 write bursts, for the runs that repeat a picture
       many times around resets.
   * - ``lane_workload``
     - 120 x 2
     - The lane bench's ``workload`` run: every fourth block of the first 80
       macroblocks of ``workload``, as lane 0 takes them, with the words that the lane
       must write. Sign-off measures the lane's power on it.

Regenerating
------------

The cases are generated from fixed seeds and never edited by hand::

   python3 model/make_cases.py                  # every case into tests/cases
   python3 model/make_cases.py phases           # one case
   python3 model/make_cases.py --trace build/model/trace

The trace lists the decoded vectors of each macroblock and each block descriptor as
the lanes' ``blk_data`` carries it, with the number of lines its windows touch.

``python3 -m pytest -q model`` checks the model against hand-worked values (the phase
table, single-sample filter responses with their rounding, the neighbour table on a
2 x 2 picture, tile addresses and clamping), decodes every case back from its files
alone, checks what each case covers, and regenerates all cases into a scratch folder to
compare them byte for byte with ``tests/cases``.
