// Write side of both caches: slot phase, fill buffers and credits.
module fill_write
  import mc_pkg::*;
(
  input  logic               clk,
  input  logic               slot_clk,       // runs at every edge, also while the lane is idle
  input  logic               rst_n,
  input  logic               scan_en,

  // Lane fill port
  input  logic               fill_valid,
  input  logic               fill_pic,
  input  logic               fill_beat,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic [AXI_W-1:0]   fill_data,
  output logic [1:0]         fill_credit,

  // Slot phase of both caches, 1 in write slots
  output logic               write_slot,

  // Cache write ports
  output logic               ref_write_en,
  output logic [7:0]         ref_write_addr,
  output logic [31:0]        ref_write_data,
  output logic               bg_write_en,
  output logic [7:0]         bg_write_addr,
  output logic [31:0]        bg_write_data,

  // Lines written, to the tag store
  output logic               ref_line_done,
  output logic [ENTRY_W-1:0] ref_line_entry,
  output logic               bg_line_done,
  output logic [ENTRY_W-1:0] bg_line_entry,

  // A line or a credit is held after this edge
  output logic               busy_next
);

  logic ref_busy_next;
  logic bg_busy_next;

  // SLOT PHASE
  // The phase counts every edge from reset, so it has a clock of its own that the idle gate
  // does not stop
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  fill_buffer u_ref_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_slot(write_slot),
    .beat_valid(fill_valid & ~fill_pic),
    .beat_index(fill_beat),
    .beat_entry(fill_entry),
    .beat_data(fill_data),
    .write_en(ref_write_en),
    .write_addr(ref_write_addr),
    .write_data(ref_write_data),
    .line_done(ref_line_done),
    .line_entry(ref_line_entry),
    .busy_next(ref_busy_next)
  );

  fill_buffer u_bg_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_slot(write_slot),
    .beat_valid(fill_valid & fill_pic),
    .beat_index(fill_beat),
    .beat_entry(fill_entry),
    .beat_data(fill_data),
    .write_en(bg_write_en),
    .write_addr(bg_write_addr),
    .write_data(bg_write_data),
    .line_done(bg_line_done),
    .line_entry(bg_line_entry),
    .busy_next(bg_busy_next)
  );

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_credit <= '0;
    end else begin
      fill_credit <= {bg_line_done, ref_line_done};
    end
  end

  // A credit still to be driven counts as work
  assign busy_next = ref_busy_next | bg_busy_next | ref_line_done | bg_line_done;

endmodule
