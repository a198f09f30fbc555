{
  "top": "ickworth_mc",
  "files": [
    "rtl/common/mc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/blk_queue.sv",
    "rtl/lane/cache_bg.sv",
    "rtl/lane/cache_ref.sv",
    "rtl/lane/diff_filter.sv",
    "rtl/lane/fill_buffer.sv",
    "rtl/lane/fill_write.sv",
    "rtl/lane/idle_gate.sv",
    "rtl/lane/mc_lane.sv",
    "rtl/lane/miss_queue.sv",
    "rtl/lane/pix_out.sv",
    "rtl/lane/read_walk.sv",
    "rtl/lane/recon.sv",
    "rtl/lane/row_assemble.sv",
    "rtl/lane/rsd_fifo.sv",
    "rtl/lane/tag_store.sv",
    "rtl/lane/unit_window.sv",
    "rtl/lane/win_walk.sv",
    "rtl/lane/window_axis.sv",
    "rtl/top/axi_rd.sv",
    "rtl/top/axi_wr.sv",
    "rtl/top/blk_dispatch.sv",
    "rtl/top/cfg_regs.sv",
    "rtl/top/clk_rst.sv",
    "rtl/top/ickworth_mc.sv",
    "rtl/top/mc_pll.sv",
    "rtl/top/miss_arb.sv",
    "rtl/top/mv_median.sv",
    "rtl/top/mv_pred.sv",
    "rtl/top/pic_ctrl.sv",
    "rtl/top/pix_merge.sv",
    "rtl/top/res_route.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/syn_in.sv",
    "rtl/top/wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/tb_axi_memory.sv",
      "tb/tb_handshake_check.sv",
      "tb/tb_stream_source.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=core_reset",
      "+test=ring_and_resets",
      "+test=start_in_reset",
      "+test=axi_errors",
      "+test=phases",
      "+test=edges",
      "+test=mvpred",
      "+test=two_pictures",
      "+test=misses",
      "+test=skip_uncoded"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mc_pll",
    "mc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ickworth_mc/config.mk",
    "sdc": [
      "constraints/ickworth_mc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
