// Gathers the cache words of one window row into twelve reference and background samples.
module row_assemble (
  input  logic        clk,
  input  logic        rst_n,

  // Word read at the last edge, with its place in the row
  input  logic        read_valid,
  input  logic [31:0] read_ref,
  input  logic [31:0] read_bg,
  input  logic [1:0]  read_word,     // word of the row, 0 at the left
  input  logic        read_word_last,
  input  logic [1:0]  read_col_phase,
  input  logic [3:0]  read_col_skip,
  input  logic [3:0]  read_col_span,
  input  logic        read_chroma,
  input  logic [2:0]  read_fx,
  input  logic [2:0]  read_fy,
  input  logic        read_first,
  input  logic        read_last,
  input  logic [1:0]  read_unit,
  input  logic        read_blk_last,
  input  logic        read_coded,
  input  logic [1:0]  read_plane,
  input  logic [7:0]  read_bx,
  input  logic [7:0]  read_by,

  // Window rows
  output logic        row_valid,
  input  logic        row_ready,
  output logic [95:0] row_ref,
  output logic [95:0] row_bg,
  output logic        row_chroma,
  output logic [2:0]  row_fx,
  output logic [2:0]  row_fy,
  output logic        row_first,
  output logic        row_last,
  output logic [1:0]  row_unit,
  output logic        row_blk_last,
  output logic        row_coded,
  output logic [1:0]  row_plane,
  output logic [7:0]  row_bx,
  output logic [7:0]  row_by,

  output logic        busy_next      // a word or a row is held after this edge
);

  localparam int META_W = 31;

  logic              word_valid;
  logic [31:0]       word_ref;
  logic [31:0]       word_bg;
  logic [1:0]        word_index;
  logic              word_last;
  logic [1:0]        col_phase;
  logic [3:0]        col_skip;
  logic [3:0]        col_span;
  logic [META_W-1:0] word_meta;
  logic [META_W-1:0] read_meta;

  logic [95:0]       merged_ref;
  logic [95:0]       merged_bg;
  logic [95:0]       gather_ref;
  logic [95:0]       gather_bg;
  logic [META_W-1:0] gather_meta;
  logic              gather_full;
  logic              gather_full_next;
  logic [META_W-1:0] out_meta;
  logic              row_complete;
  logic              out_free;
  logic              row_valid_next;

  assign read_meta = {read_chroma, read_fx, read_fy, read_first, read_last, read_unit, read_blk_last,
                      read_coded, read_plane, read_bx, read_by};

  // SRAM OUTPUT REGISTER
  // The data load at every edge, without an enable, since the SRAM output comes late in the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_ref <= '0;
      word_bg <= '0;
      word_index <= '0;
      word_last <= 1'b0;
      col_phase <= '0;
      col_skip <= '0;
      col_span <= '0;
      word_meta <= '0;
    end else begin
      word_valid <= read_valid;
      word_ref <= read_ref;
      word_bg <= read_bg;
      if (read_valid) begin
        word_index <= read_word;
        word_last <= read_word_last;
        col_phase <= read_col_phase;
        col_skip <= read_col_skip;
        col_span <= read_col_span;
        word_meta <= read_meta;
      end
    end
  end

  // SAMPLE SELECT
  // Window sample k sits at clamped column low + min(max(k - skip, 0), span) of the plane
  always_comb begin
    merged_ref = gather_ref;
    merged_bg = gather_bg;
    for (int k = 0; k < 12; k++) begin
      logic [4:0] offset;
      logic [3:0] place;
      offset = 5'(k) - {1'b0, col_skip};
      if (offset[4]) begin
        offset = 5'd0;
      end
      if (offset > {1'b0, col_span}) begin
        offset = {1'b0, col_span};
      end
      place = offset[3:0] + {2'd0, col_phase};
      if (place[3:2] == word_index) begin
        merged_ref[8 * k +: 8] = word_ref[8 * place[1:0] +: 8];
        merged_bg[8 * k +: 8] = word_bg[8 * place[1:0] +: 8];
      end
    end
  end

  assign row_complete = word_valid & word_last;
  assign out_free = ~row_valid | row_ready;
  assign gather_full_next = row_complete | (gather_full & ~out_free);
  assign row_valid_next = (gather_full & out_free) | (row_valid & ~row_ready);
  assign busy_next = read_valid | gather_full_next | row_valid_next;

  // GATHER AND OUTPUT
  // A finished row moves to the output register at the next edge at which that register is
  // free. The read walk starts a row only while fewer than two rows are between its first read
  // and the output handshake, so a word never finds a finished row still waiting in the gather
  // register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_ref <= '0;
      gather_bg <= '0;
      gather_meta <= '0;
      gather_full <= 1'b0;
      row_valid <= 1'b0;
      row_ref <= '0;
      row_bg <= '0;
      out_meta <= '0;
    end else begin
      if (word_valid) begin
        gather_ref <= merged_ref;
        gather_bg <= merged_bg;
        gather_meta <= word_meta;
      end
      gather_full <= gather_full_next;
      row_valid <= row_valid_next;
      if (gather_full && out_free) begin
        row_ref <= gather_ref;
        row_bg <= gather_bg;
        out_meta <= gather_meta;
      end
    end
  end

  assign {row_chroma, row_fx, row_fy, row_first, row_last, row_unit, row_blk_last,
          row_coded, row_plane, row_bx, row_by} = out_meta;

  // CHECKS
  gather_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(gather_full && word_valid));

endmodule
