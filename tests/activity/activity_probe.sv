`timescale 1ns/1ps
// Cycle counts of lane traffic, SRAM accesses and clock gate enables over the bench's traffic window.
module activity_probe;

  // WINDOW
  // The window runs from the first syntax word taken to the last write
  // response, as the bench's workload figures do. Counters run from the first
  // word on and are copied at every write response, so the last copy is the
  // window's.
  wire clk = tb.clk_out;
  bit  counting = 1'b0;
  bit  snap;
  longint cycles = 0;
  longint window_cycles = 0;
  longint responses = 0;

  always @(posedge clk) begin
    if (!counting && tb.syn_valid && tb.syn_ready)
      counting = 1'b1;
    if (counting)
      cycles++;
    snap = counting && tb.axw_bvalid && tb.axw_bready;
    if (snap) begin
      window_cycles = cycles;
      responses++;
    end
  end

  // LANES
  lane_activity u_lane0 (
    .clk(clk), .counting(counting),
    .blk_taken(tb.dut.u_lane0.blk_valid && tb.dut.u_lane0.blk_ready),
    .rsd_taken(tb.dut.u_lane0.rsd_valid && tb.dut.u_lane0.rsd_ready),
    .fill_beat(tb.dut.u_lane0.fill_valid),
    .miss_valid(tb.dut.u_lane0.miss_valid),
    .pix_taken(tb.dut.u_lane0.pix_valid && tb.dut.u_lane0.pix_ready),
    .ref_en(tb.dut.u_lane0.u_cache_ref.u_ram.en), .ref_we(tb.dut.u_lane0.u_cache_ref.u_ram.we),
    .bg_en(tb.dut.u_lane0.u_cache_bg.u_ram.en), .bg_we(tb.dut.u_lane0.u_cache_bg.u_ram.we),
    .gate_enable({tb.dut.u_lane0.u_diff_filter.u_gate_shift.enable,
                  tb.dut.u_lane0.u_diff_filter.gen_group[0].u_gate.enable,
                  tb.dut.u_lane0.u_diff_filter.gen_group[1].u_gate.enable,
                  tb.dut.u_lane0.u_diff_filter.gen_group[2].u_gate.enable,
                  tb.dut.u_lane0.u_diff_filter.gen_group[3].u_gate.enable,
                  tb.dut.u_lane0.u_rsd_fifo.gen_row[0].u_gate.enable,
                  tb.dut.u_lane0.u_rsd_fifo.gen_row[1].u_gate.enable,
                  tb.dut.u_lane0.u_rsd_fifo.gen_row[2].u_gate.enable,
                  tb.dut.u_lane0.u_rsd_fifo.gen_row[3].u_gate.enable,
                  tb.dut.u_lane0.u_rsd_fifo.gen_row[4].u_gate.enable,
                  tb.dut.u_lane0.u_rsd_fifo.gen_row[5].u_gate.enable,
                  tb.dut.u_lane0.u_rsd_fifo.gen_row[6].u_gate.enable,
                  tb.dut.u_lane0.u_rsd_fifo.gen_row[7].u_gate.enable,
                  tb.dut.u_lane0.u_fill_write.u_ref_buffer.u_lower_gate.enable,
                  tb.dut.u_lane0.u_fill_write.u_ref_buffer.u_upper_gate.enable,
                  tb.dut.u_lane0.u_fill_write.u_bg_buffer.u_lower_gate.enable,
                  tb.dut.u_lane0.u_fill_write.u_bg_buffer.u_upper_gate.enable}),
    .snap(snap)
  );

  lane_activity u_lane1 (
    .clk(clk), .counting(counting),
    .blk_taken(tb.dut.u_lane1.blk_valid && tb.dut.u_lane1.blk_ready),
    .rsd_taken(tb.dut.u_lane1.rsd_valid && tb.dut.u_lane1.rsd_ready),
    .fill_beat(tb.dut.u_lane1.fill_valid),
    .miss_valid(tb.dut.u_lane1.miss_valid),
    .pix_taken(tb.dut.u_lane1.pix_valid && tb.dut.u_lane1.pix_ready),
    .ref_en(tb.dut.u_lane1.u_cache_ref.u_ram.en), .ref_we(tb.dut.u_lane1.u_cache_ref.u_ram.we),
    .bg_en(tb.dut.u_lane1.u_cache_bg.u_ram.en), .bg_we(tb.dut.u_lane1.u_cache_bg.u_ram.we),
    .gate_enable({tb.dut.u_lane1.u_diff_filter.u_gate_shift.enable,
                  tb.dut.u_lane1.u_diff_filter.gen_group[0].u_gate.enable,
                  tb.dut.u_lane1.u_diff_filter.gen_group[1].u_gate.enable,
                  tb.dut.u_lane1.u_diff_filter.gen_group[2].u_gate.enable,
                  tb.dut.u_lane1.u_diff_filter.gen_group[3].u_gate.enable,
                  tb.dut.u_lane1.u_rsd_fifo.gen_row[0].u_gate.enable,
                  tb.dut.u_lane1.u_rsd_fifo.gen_row[1].u_gate.enable,
                  tb.dut.u_lane1.u_rsd_fifo.gen_row[2].u_gate.enable,
                  tb.dut.u_lane1.u_rsd_fifo.gen_row[3].u_gate.enable,
                  tb.dut.u_lane1.u_rsd_fifo.gen_row[4].u_gate.enable,
                  tb.dut.u_lane1.u_rsd_fifo.gen_row[5].u_gate.enable,
                  tb.dut.u_lane1.u_rsd_fifo.gen_row[6].u_gate.enable,
                  tb.dut.u_lane1.u_rsd_fifo.gen_row[7].u_gate.enable,
                  tb.dut.u_lane1.u_fill_write.u_ref_buffer.u_lower_gate.enable,
                  tb.dut.u_lane1.u_fill_write.u_ref_buffer.u_upper_gate.enable,
                  tb.dut.u_lane1.u_fill_write.u_bg_buffer.u_lower_gate.enable,
                  tb.dut.u_lane1.u_fill_write.u_bg_buffer.u_upper_gate.enable}),
    .snap(snap)
  );

  lane_activity u_lane2 (
    .clk(clk), .counting(counting),
    .blk_taken(tb.dut.u_lane2.blk_valid && tb.dut.u_lane2.blk_ready),
    .rsd_taken(tb.dut.u_lane2.rsd_valid && tb.dut.u_lane2.rsd_ready),
    .fill_beat(tb.dut.u_lane2.fill_valid),
    .miss_valid(tb.dut.u_lane2.miss_valid),
    .pix_taken(tb.dut.u_lane2.pix_valid && tb.dut.u_lane2.pix_ready),
    .ref_en(tb.dut.u_lane2.u_cache_ref.u_ram.en), .ref_we(tb.dut.u_lane2.u_cache_ref.u_ram.we),
    .bg_en(tb.dut.u_lane2.u_cache_bg.u_ram.en), .bg_we(tb.dut.u_lane2.u_cache_bg.u_ram.we),
    .gate_enable({tb.dut.u_lane2.u_diff_filter.u_gate_shift.enable,
                  tb.dut.u_lane2.u_diff_filter.gen_group[0].u_gate.enable,
                  tb.dut.u_lane2.u_diff_filter.gen_group[1].u_gate.enable,
                  tb.dut.u_lane2.u_diff_filter.gen_group[2].u_gate.enable,
                  tb.dut.u_lane2.u_diff_filter.gen_group[3].u_gate.enable,
                  tb.dut.u_lane2.u_rsd_fifo.gen_row[0].u_gate.enable,
                  tb.dut.u_lane2.u_rsd_fifo.gen_row[1].u_gate.enable,
                  tb.dut.u_lane2.u_rsd_fifo.gen_row[2].u_gate.enable,
                  tb.dut.u_lane2.u_rsd_fifo.gen_row[3].u_gate.enable,
                  tb.dut.u_lane2.u_rsd_fifo.gen_row[4].u_gate.enable,
                  tb.dut.u_lane2.u_rsd_fifo.gen_row[5].u_gate.enable,
                  tb.dut.u_lane2.u_rsd_fifo.gen_row[6].u_gate.enable,
                  tb.dut.u_lane2.u_rsd_fifo.gen_row[7].u_gate.enable,
                  tb.dut.u_lane2.u_fill_write.u_ref_buffer.u_lower_gate.enable,
                  tb.dut.u_lane2.u_fill_write.u_ref_buffer.u_upper_gate.enable,
                  tb.dut.u_lane2.u_fill_write.u_bg_buffer.u_lower_gate.enable,
                  tb.dut.u_lane2.u_fill_write.u_bg_buffer.u_upper_gate.enable}),
    .snap(snap)
  );

  lane_activity u_lane3 (
    .clk(clk), .counting(counting),
    .blk_taken(tb.dut.u_lane3.blk_valid && tb.dut.u_lane3.blk_ready),
    .rsd_taken(tb.dut.u_lane3.rsd_valid && tb.dut.u_lane3.rsd_ready),
    .fill_beat(tb.dut.u_lane3.fill_valid),
    .miss_valid(tb.dut.u_lane3.miss_valid),
    .pix_taken(tb.dut.u_lane3.pix_valid && tb.dut.u_lane3.pix_ready),
    .ref_en(tb.dut.u_lane3.u_cache_ref.u_ram.en), .ref_we(tb.dut.u_lane3.u_cache_ref.u_ram.we),
    .bg_en(tb.dut.u_lane3.u_cache_bg.u_ram.en), .bg_we(tb.dut.u_lane3.u_cache_bg.u_ram.we),
    .gate_enable({tb.dut.u_lane3.u_diff_filter.u_gate_shift.enable,
                  tb.dut.u_lane3.u_diff_filter.gen_group[0].u_gate.enable,
                  tb.dut.u_lane3.u_diff_filter.gen_group[1].u_gate.enable,
                  tb.dut.u_lane3.u_diff_filter.gen_group[2].u_gate.enable,
                  tb.dut.u_lane3.u_diff_filter.gen_group[3].u_gate.enable,
                  tb.dut.u_lane3.u_rsd_fifo.gen_row[0].u_gate.enable,
                  tb.dut.u_lane3.u_rsd_fifo.gen_row[1].u_gate.enable,
                  tb.dut.u_lane3.u_rsd_fifo.gen_row[2].u_gate.enable,
                  tb.dut.u_lane3.u_rsd_fifo.gen_row[3].u_gate.enable,
                  tb.dut.u_lane3.u_rsd_fifo.gen_row[4].u_gate.enable,
                  tb.dut.u_lane3.u_rsd_fifo.gen_row[5].u_gate.enable,
                  tb.dut.u_lane3.u_rsd_fifo.gen_row[6].u_gate.enable,
                  tb.dut.u_lane3.u_rsd_fifo.gen_row[7].u_gate.enable,
                  tb.dut.u_lane3.u_fill_write.u_ref_buffer.u_lower_gate.enable,
                  tb.dut.u_lane3.u_fill_write.u_ref_buffer.u_upper_gate.enable,
                  tb.dut.u_lane3.u_fill_write.u_bg_buffer.u_lower_gate.enable,
                  tb.dut.u_lane3.u_fill_write.u_bg_buffer.u_upper_gate.enable}),
    .snap(snap)
  );

  // TOP SRAMS
  sram_activity u_row_store (
    .clk(clk), .counting(counting), .snap(snap),
    .read(tb.dut.u_mv_pred.u_row_store.en && !tb.dut.u_mv_pred.u_row_store.we),
    .write(tb.dut.u_mv_pred.u_row_store.en && tb.dut.u_mv_pred.u_row_store.we),
    .enable(tb.dut.u_mv_pred.u_row_store.en)
  );

  sram_activity u_wcb_dec (
    .clk(clk), .counting(counting), .snap(snap),
    .read(tb.dut.u_wcb_dec.u_ram.rd_en),
    .write(tb.dut.u_wcb_dec.u_ram.wr_en),
    .enable(tb.dut.u_wcb_dec.u_ram.rd_en || tb.dut.u_wcb_dec.u_ram.wr_en)
  );

  sram_activity u_wcb_bg (
    .clk(clk), .counting(counting), .snap(snap),
    .read(tb.dut.u_wcb_bg.u_ram.rd_en),
    .write(tb.dut.u_wcb_bg.u_ram.wr_en),
    .enable(tb.dut.u_wcb_bg.u_ram.rd_en || tb.dut.u_wcb_bg.u_ram.wr_en)
  );

  // REPORT
  final begin
    $display("ACTIVITY window cycles %0d responses %0d", window_cycles, responses);
    u_lane0.report("u_lane0");
    u_lane1.report("u_lane1");
    u_lane2.report("u_lane2");
    u_lane3.report("u_lane3");
    u_row_store.report("u_mv_pred.u_row_store");
    u_wcb_dec.report("u_wcb_dec.u_ram");
    u_wcb_bg.report("u_wcb_bg.u_ram");
  end

endmodule
