Lane sign-off
=============

``signoff run signoff/mc_lane.toml`` was run whole, both modes, on the routed
lane of ``make -f flow/flow.mk lane-final`` (commit c26d3c7 and the back end of
``lane_route_1``). It takes 31 minutes on four cores.

First run
---------

The first whole run could not build the bench. The lane is tested in the top's
bench, which also instantiates the top's memories and the PLL's model::

   ERROR bench        0 of 1 items passed
           error run: the bench does not build: %Error-MODMISSING: rtl/common/sram_2p_256x32.sv:14:3:
           Cannot find file containing module: 'RM_IHPSG13_2P_256x32_c2_bm_bist'

The lane's configuration now names both top memories and ``mc_pll`` (with its
views and model) under ``[[macro]]``, and the lane's design description lists
them. The next run then failed ``gatesim`` from one random start only, at the
same time on the synthesized and the routed netlist::

   fail synth/test=workload: fails from seed1: BENCH FAIL axw_aw at 624.0 ns: valid fell before ready

The all-RTL bench fails the same way with ``+verilator+rand+reset+2
+verilator+seed+1``, so the layout was not at fault. The bench turned its port
checks on before the PLL clock had run, while registers on that clock still
held their random start. It now starts them four clock edges after lock, and
every gate-level run passes.

Last run
--------

The same layout was run twice more, the last time on the GDS written without
time stamps (``lane_route_1``), with the same figures each time.

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN mc_lane (not signed off): 28 passed; open: mutants

The worst items of each kind::

   setup/func/slow_1p08V_125C  0.53623 ns, fill_pic to u_fill_write.u_ref_buffer.u_lower_gate.u_cell_copy5/GATE
   hold/func/fast_1p32V_m40C   0.072494 ns, u_fill_write.u_ref_buffer.lower[58]$_DFF_PN0_/Q to u_cache_ref.u_ram.u_macro/A_DIN[26]
   recovery/func/slow_1p08V_125C  0.74937 ns, rst_n to u_rsd_fifo.gen_row[3].row[24]$_DFF_PN0_/RESET_B
   port_skew/func/slow_1p08V_125C/clk  0.15584 ns (at most 0.5), u_fill_write.u_bg_buffer.upper[17]$_DFF_PN0_/CLK at 1.765, mean 1.609
   slew/func/typ_1p20V_25C     53.641 ps (at most 150)
   drop/VSS                    0.045167 % (at most 1)
   deck                        ran 862 KLayout rules
   opens                       0 of 29069 signal nets open

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - func
     - +0.536
     - +1.832
     - +0.289
     - +0.072
   * - shift
     - +30.09
     - +31.39
     - +0.289
     - +0.073

No endpoint fails, so TNS is 0 in both modes. The routed lane has 543,598 um2
of cells (72.2% of the core with the caches), 0 router and 0 KLayout DRC
markers, no antenna fault, and uses 29.1 mW on the workload.

The one miss is the mutants' bar, a matter of the bench and not of the layout.
It stands in the pending list, so the lane is open, not signed off. Density was
not checked, since the configuration does not ask for it.
