// One lane of the inter-prediction subsystem, from block descriptors to output words.
module mc_lane
  import mc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Block descriptors
  input  logic              blk_valid,
  output logic              blk_ready,
  input  logic [BLK_W-1:0]  blk_data,

  // Residual rows
  input  logic              rsd_valid,
  output logic              rsd_ready,
  input  logic [RSD_W-1:0]  rsd_data,

  // Fill beats
  input  logic              fill_valid,
  input  logic              fill_pic,
  input  logic              fill_beat,
  input  logic [4:0]        fill_entry,
  input  logic [AXI_W-1:0]  fill_data,
  output logic [1:0]        fill_credit,

  // Misses
  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [MISS_W-1:0] miss_data,

  // Output words
  output logic              pix_valid,
  input  logic              pix_ready,
  output logic [PIX_W-1:0]  pix_data,

  // Scan
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  // CLOCKS
  logic             lane_clk;          // stopped while the lane is idle
  logic             slot_clk;          // runs at every edge, for the slot phase alone

  // WORK HELD AFTER THIS EDGE
  logic             queue_busy;
  logic             walk_busy;
  logic             fill_busy;
  logic             filter_busy;
  logic             recon_busy;
  logic             residual_busy;
  logic             pix_busy;

  // BLOCK QUEUE
  logic             desc_valid;
  logic             desc_take;
  logic [BLK_W-1:0] desc_data;

  // TAG STORE
  logic [18:0]        lookup_tag;
  logic [ENTRIES-1:0] pinned;
  logic               match_hit;
  logic               match_filled;
  logic [ENTRY_W-1:0] match_entry;
  logic [ENTRIES-1:0] match_lines;
  logic               victim_found;
  logic [ENTRY_W-1:0] victim_entry;
  logic [ENTRIES-1:0] victim_lines;
  logic               allocate;
  logic               clear_tags;
  logic [ENTRIES-1:0] filled;
  logic [1:0]         lines_filled;

  // CACHES
  logic               write_slot;
  logic               read_en;
  logic [7:0]         read_addr;
  logic [31:0]        ref_read_data;
  logic [31:0]        bg_read_data;
  logic               ref_write_en;
  logic [7:0]         ref_write_addr;
  logic [31:0]        ref_write_data;
  logic               bg_write_en;
  logic [7:0]         bg_write_addr;
  logic [31:0]        bg_write_data;
  logic               ref_line_done;
  logic [ENTRY_W-1:0] ref_line_entry;
  logic               bg_line_done;
  logic [ENTRY_W-1:0] bg_line_entry;

  // WINDOW ROWS
  logic        row_valid;
  logic        row_ready;
  logic [95:0] row_ref;
  logic [95:0] row_bg;
  logic        row_chroma;
  logic [2:0]  row_fx;
  logic [2:0]  row_fy;
  logic        row_first;
  logic        row_last;
  logic [1:0]  row_unit;
  logic        row_blk_last;
  logic        row_coded;
  logic [1:0]  row_plane;
  logic [7:0]  row_bx;
  logic [7:0]  row_by;

  // PREDICTED BEATS
  logic                            beat_valid;
  logic [SAMPLES_PER_CYCLE*11-1:0] beat_pred;
  logic                            beat_chroma;
  logic [1:0]                      beat_plane;
  logic [7:0]                      beat_bx;
  logic [7:0]                      beat_by;
  logic [1:0]                      beat_unit;
  logic [2:0]                      beat_row;
  logic [1:0]                      beat_group;
  logic                            beat_coded;
  logic                            beat_blk_end;

  // RESIDUAL AND OUTPUT
  logic [2:0]                     residual_row;
  logic [RSD_W-1:0]               residual_data;
  logic [3:0]                     residual_count;
  logic                           residual_release;
  logic                           pix_space;
  logic                           word_reserve;
  logic                           sample_valid;
  logic [SAMPLES_PER_CYCLE*8-1:0] sample_data;
  logic                           sample_chroma;
  logic [1:0]                     sample_plane;
  logic [7:0]                     sample_bx;
  logic [7:0]                     sample_by;
  logic [1:0]                     sample_unit;
  logic [2:0]                     sample_row;
  logic [1:0]                     sample_group;

  assign scan_out = 4'd0;

  // CLOCK GATES
  idle_gate u_idle_gate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .blk_valid(blk_valid),
    .rsd_valid(rsd_valid),
    .fill_valid(fill_valid),
    .unit_busy({queue_busy, walk_busy, fill_busy, filter_busy, recon_busy, residual_busy, pix_busy}),
    .lane_clk(lane_clk)
  );

  // The slot phase must toggle at every edge from reset. Its gate is always enabled and stands
  // in place of the idle gate, so that its register sees the same clock delay as the rest.
  clock_gate u_slot_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  blk_queue u_blk_queue (
    .clk(lane_clk),
    .rst_n(rst_n),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .desc_valid(desc_valid),
    .desc_take(desc_take),
    .desc_data(desc_data),
    .busy_next(queue_busy)
  );

  win_walk u_win_walk (
    .clk(lane_clk),
    .rst_n(rst_n),
    .write_slot(write_slot),
    .desc_valid(desc_valid),
    .desc_take(desc_take),
    .desc_data(desc_data),
    .lookup_tag(lookup_tag),
    .pinned(pinned),
    .match_hit(match_hit),
    .match_filled(match_filled),
    .match_entry(match_entry),
    .match_lines(match_lines),
    .victim_found(victim_found),
    .victim_entry(victim_entry),
    .victim_lines(victim_lines),
    .allocate(allocate),
    .clear_tags(clear_tags),
    .filled(filled),
    .lines_filled(lines_filled),
    .read_en(read_en),
    .read_addr(read_addr),
    .ref_read_data(ref_read_data),
    .bg_read_data(bg_read_data),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_ref(row_ref),
    .row_bg(row_bg),
    .row_chroma(row_chroma),
    .row_fx(row_fx),
    .row_fy(row_fy),
    .row_first(row_first),
    .row_last(row_last),
    .row_unit(row_unit),
    .row_blk_last(row_blk_last),
    .row_coded(row_coded),
    .row_plane(row_plane),
    .row_bx(row_bx),
    .row_by(row_by),
    .busy_next(walk_busy)
  );

  tag_store u_tag_store (
    .clk(lane_clk),
    .rst_n(rst_n),
    .lookup_tag(lookup_tag),
    .pinned(pinned),
    .match_hit(match_hit),
    .match_filled(match_filled),
    .match_entry(match_entry),
    .match_lines(match_lines),
    .victim_found(victim_found),
    .victim_entry(victim_entry),
    .victim_lines(victim_lines),
    .allocate(allocate),
    .clear(clear_tags),
    .ref_line_done(ref_line_done),
    .ref_line_entry(ref_line_entry),
    .bg_line_done(bg_line_done),
    .bg_line_entry(bg_line_entry),
    .filled(filled),
    .lines_filled(lines_filled)
  );

  fill_write u_fill_write (
    .clk(lane_clk),
    .slot_clk(slot_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_pic(fill_pic),
    .fill_beat(fill_beat),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .write_slot(write_slot),
    .ref_write_en(ref_write_en),
    .ref_write_addr(ref_write_addr),
    .ref_write_data(ref_write_data),
    .bg_write_en(bg_write_en),
    .bg_write_addr(bg_write_addr),
    .bg_write_data(bg_write_data),
    .ref_line_done(ref_line_done),
    .ref_line_entry(ref_line_entry),
    .bg_line_done(bg_line_done),
    .bg_line_entry(bg_line_entry),
    .busy_next(fill_busy)
  );

  cache_ref u_cache_ref (
    .clk(lane_clk),
    .rst_n(rst_n),
    .read_en(read_en),
    .read_addr(read_addr),
    .write_en(ref_write_en),
    .write_addr(ref_write_addr),
    .write_data(ref_write_data),
    .read_data(ref_read_data)
  );

  cache_bg u_cache_bg (
    .clk(lane_clk),
    .rst_n(rst_n),
    .read_en(read_en),
    .read_addr(read_addr),
    .write_en(bg_write_en),
    .write_addr(bg_write_addr),
    .write_data(bg_write_data),
    .read_data(bg_read_data)
  );

  diff_filter u_diff_filter (
    .clk(lane_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_ref(row_ref),
    .row_bg(row_bg),
    .row_chroma(row_chroma),
    .row_fx(row_fx),
    .row_fy(row_fy),
    .row_first(row_first),
    .row_last(row_last),
    .row_unit(row_unit),
    .row_blk_last(row_blk_last),
    .row_coded(row_coded),
    .row_plane(row_plane),
    .row_bx(row_bx),
    .row_by(row_by),
    .residual_count(residual_count),
    .residual_release(residual_release),
    .pix_space(pix_space),
    .word_reserve(word_reserve),
    .beat_valid(beat_valid),
    .beat_pred(beat_pred),
    .beat_chroma(beat_chroma),
    .beat_plane(beat_plane),
    .beat_bx(beat_bx),
    .beat_by(beat_by),
    .beat_unit(beat_unit),
    .beat_row(beat_row),
    .beat_group(beat_group),
    .beat_coded(beat_coded),
    .beat_blk_end(beat_blk_end),
    .busy_next(filter_busy)
  );

  recon u_recon (
    .clk(lane_clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_pred(beat_pred),
    .beat_chroma(beat_chroma),
    .beat_plane(beat_plane),
    .beat_bx(beat_bx),
    .beat_by(beat_by),
    .beat_unit(beat_unit),
    .beat_row(beat_row),
    .beat_group(beat_group),
    .beat_coded(beat_coded),
    .beat_blk_end(beat_blk_end),
    .residual_row(residual_row),
    .residual_data(residual_data),
    .residual_release(residual_release),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_chroma(sample_chroma),
    .sample_plane(sample_plane),
    .sample_bx(sample_bx),
    .sample_by(sample_by),
    .sample_unit(sample_unit),
    .sample_row(sample_row),
    .sample_group(sample_group),
    .busy_next(recon_busy)
  );

  rsd_fifo u_rsd_fifo (
    .clk(lane_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rsd_valid(rsd_valid),
    .rsd_ready(rsd_ready),
    .rsd_data(rsd_data),
    .read_row(residual_row),
    .read_data(residual_data),
    .row_count(residual_count),
    .release_block(residual_release),
    .busy_next(residual_busy)
  );

  pix_out u_pix_out (
    .clk(lane_clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_chroma(sample_chroma),
    .sample_plane(sample_plane),
    .sample_bx(sample_bx),
    .sample_by(sample_by),
    .sample_unit(sample_unit),
    .sample_row(sample_row),
    .sample_group(sample_group),
    .word_reserve(word_reserve),
    .pix_space(pix_space),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .busy_next(pix_busy)
  );

endmodule
