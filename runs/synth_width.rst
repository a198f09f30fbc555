Filter width at the first synthesis
===================================

The lane was synthesized at each allowed filter width, with the same RTL and
constraints, to choose ``SAMPLES_PER_CYCLE`` by cell count.

.. list-table::
   :header-rows: 1

   * - Width
     - Cells
     - Registers
     - Filter alone
   * - 2
     - 22,961
     - 5,098
     - 5,967
   * - 3
     - 25,351
     - about 5,100
     - 8,063
   * - 4
     - 26,273
     - about 5,100
     - 9,348

The rule takes the width nearest 16,000 cells, so the package now sets 2. Every width
is over the plan: the registers alone are about 5,100, and the kit's flop with reset is
its largest cell. The filter at 2 takes 80 cycles a luma block, still no more than the
block's read cycles, so the 540-cycle rate is not at risk: the bench's workload run on
the RTL at width 2 measured 208 cycles a macroblock.

Synthesis met 7.482 ns with 0.06 ns to spare by its own layout estimate. The latest path
runs inside the filter's vertical sum (``u_diff_filter.v_group`` to a slot register).
The figures at 3 and 4 were taken from a copy of the package in the build folder; the
committed package was never changed for them.
