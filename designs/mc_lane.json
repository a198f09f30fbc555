{
  "top": "mc_lane",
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
    "rtl/lane/window_axis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.482,
      "target_ns": 7.482
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane_ref.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_model",
      "tests/cases/lane_workload",
      "tests/cases/lane_workload_paced"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=ports",
      "+test=victims",
      "+test=phases",
      "+test=edges",
      "+test=stream +seed=1",
      "+test=stream +seed=2",
      "+test=stream +seed=3",
      "+test=backpressure",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=model",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mc_lane/config.mk",
    "sdc": [
      "constraints/mc_lane.sdc"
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
