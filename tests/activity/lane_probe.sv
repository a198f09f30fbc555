`timescale 1ns/1ps
// Cycle counts of the lane testbench's workload run over its traffic window, as the activity probe counts them at the top.
module lane_probe;

  // WINDOW
  // From the first block descriptor taken to the last pixel word taken in the
  // workload's traffic, as the lane bench's window figures are
  wire clk = lane_tb.clk;
  bit  counting = 1'b0;
  bit  snap;
  longint cycles = 0;
  longint window_cycles = 0;
  longint words = 0;

  always @(posedge clk) begin
    if (!counting && lane_tb.workload_traffic && lane_tb.rst_n && lane_tb.blk_valid && lane_tb.blk_ready)
      counting = 1'b1;
    if (counting)
      cycles++;
    snap = counting && lane_tb.pix_valid && lane_tb.pix_ready;
    if (snap) begin
      window_cycles = cycles;
      words++;
    end
  end

  lane_activity u_lane0 (
    .clk(clk), .counting(counting),
    .blk_taken(lane_tb.dut.blk_valid && lane_tb.dut.blk_ready),
    .rsd_taken(lane_tb.dut.rsd_valid && lane_tb.dut.rsd_ready),
    .fill_beat(lane_tb.dut.fill_valid),
    .miss_valid(lane_tb.dut.miss_valid),
    .pix_taken(lane_tb.dut.pix_valid && lane_tb.dut.pix_ready),
    .ref_en(lane_tb.dut.u_cache_ref.u_ram.en), .ref_we(lane_tb.dut.u_cache_ref.u_ram.we),
    .bg_en(lane_tb.dut.u_cache_bg.u_ram.en), .bg_we(lane_tb.dut.u_cache_bg.u_ram.we),
    .gate_enable({lane_tb.dut.u_diff_filter.u_gate_shift.enable,
                  lane_tb.dut.u_diff_filter.gen_group[0].u_gate.enable,
                  lane_tb.dut.u_diff_filter.gen_group[1].u_gate.enable,
                  lane_tb.dut.u_diff_filter.gen_group[2].u_gate.enable,
                  lane_tb.dut.u_diff_filter.gen_group[3].u_gate.enable,
                  lane_tb.dut.u_rsd_fifo.gen_row[0].u_gate.enable,
                  lane_tb.dut.u_rsd_fifo.gen_row[1].u_gate.enable,
                  lane_tb.dut.u_rsd_fifo.gen_row[2].u_gate.enable,
                  lane_tb.dut.u_rsd_fifo.gen_row[3].u_gate.enable,
                  lane_tb.dut.u_rsd_fifo.gen_row[4].u_gate.enable,
                  lane_tb.dut.u_rsd_fifo.gen_row[5].u_gate.enable,
                  lane_tb.dut.u_rsd_fifo.gen_row[6].u_gate.enable,
                  lane_tb.dut.u_rsd_fifo.gen_row[7].u_gate.enable,
                  lane_tb.dut.u_fill_write.u_ref_buffer.u_lower_gate.enable,
                  lane_tb.dut.u_fill_write.u_ref_buffer.u_upper_gate.enable,
                  lane_tb.dut.u_fill_write.u_bg_buffer.u_lower_gate.enable,
                  lane_tb.dut.u_fill_write.u_bg_buffer.u_upper_gate.enable}),
    .snap(snap)
  );

  // REPORT
  final begin
    $display("ACTIVITY window cycles %0d words %0d", window_cycles, words);
    u_lane0.report("u_lane0");
  end

endmodule
