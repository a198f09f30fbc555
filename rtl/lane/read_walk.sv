// Read side of the window walk, which issues the lockstep cache reads of each window row in order.
module read_walk
  import mc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write_slot,     // 1 in write slots, 0 in read slots

  // Next block to read, with the window of its first unit registered upstream
  input  logic               next_ready,     // the next block can start
  input  logic               next_chroma,
  input  logic [2:0]         next_fx,
  input  logic [2:0]         next_fy,
  input  logic [3:0]         next_col_low,
  input  logic [3:0]         next_col_high,
  input  logic [3:0]         next_col_skip,
  input  logic [3:0]         next_row_low,
  input  logic [3:0]         next_row_high,
  input  logic [3:0]         next_row_skip,
  input  logic               next_coded,
  input  logic [1:0]         next_plane,
  input  logic [7:0]         next_bx,
  input  logic [7:0]         next_by,

  // Window of a later chroma unit of the block being read, from the shared unit window
  output logic               unit_setup,     // the walk waits for the window of this unit
  output logic [1:0]         unit,
  input  logic               unit_ready,     // the window inputs belong to this unit
  input  logic               unit_chroma,
  input  logic [2:0]         unit_fx,
  input  logic [2:0]         unit_fy,
  input  logic [3:0]         unit_col_low,
  input  logic [3:0]         unit_col_high,
  input  logic [3:0]         unit_col_skip,
  input  logic [3:0]         unit_row_low,
  input  logic [3:0]         unit_row_high,
  input  logic [3:0]         unit_row_skip,

  // Block progress
  output logic               block_busy,
  output logic               block_start,    // the next block starts at this edge
  output logic               block_done,     // the block's last read leaves at this edge

  // Entry of the requested tile, from the walk's entry table and the tag store
  output logic [3:0]         entry_index,
  input  logic [ENTRY_W-1:0] entry,
  input  logic               entry_recorded,
  input  logic               entry_filled,

  // Cache read port, shared by both caches
  output logic               read_en,
  output logic [7:0]         read_addr,

  // Rows leaving the lane's row register
  input  logic               row_done,
  output logic [1:0]         rows_open,

  // Word read at the last edge, for the row assembler
  output logic               issued,
  output logic [1:0]         issued_word,
  output logic               issued_word_last,
  output logic [1:0]         issued_col_phase,
  output logic [3:0]         issued_col_skip,
  output logic [3:0]         issued_col_span,
  output logic               issued_chroma,
  output logic [2:0]         issued_fx,
  output logic [2:0]         issued_fy,
  output logic               issued_first,
  output logic               issued_last,
  output logic [1:0]         issued_unit,
  output logic               issued_blk_last,
  output logic               issued_coded,
  output logic [1:0]         issued_plane,
  output logic [7:0]         issued_bx,
  output logic [7:0]         issued_by,

  output logic               busy_next       // a block or an issued word is held after this edge
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,               // window of the next chroma unit
    WALK
  } walk_state_t;

  walk_state_t state;

  // Window loaded at a block or unit start
  logic        load_chroma;
  logic [2:0]  load_fx;
  logic [2:0]  load_fy;
  logic [3:0]  load_col_low;
  logic [3:0]  load_col_high;
  logic [3:0]  load_col_skip;
  logic [3:0]  load_row_low;
  logic [3:0]  load_row_high;
  logic [3:0]  load_row_skip;

  // Window of the unit being read
  logic        chroma;
  logic [2:0]  fx;
  logic [2:0]  fy;
  logic [2:0]  col_phase;        // first clamped column mod 8
  logic [3:0]  col_skip;
  logic [3:0]  col_span;         // last clamped column less the first
  logic [1:0]  row_phase;        // first clamped row mod 4
  logic [3:0]  row_skip;
  logic [3:0]  row_span;
  logic [1:0]  word_final;       // last word of every row
  logic        coded;
  logic [1:0]  plane;
  logic [7:0]  block_x;
  logic [7:0]  block_y;

  // Walk position
  logic [3:0]  row;
  logic [1:0]  word;
  logic        final_word;       // the position is the block's last word

  // Request for the next read slot
  logic        request_valid;
  logic [3:0]  request_index;
  logic [2:0]  request_word;     // word in the tile

  logic [3:0]  next_index;
  logic [2:0]  next_word;
  logic        row_start;
  logic        word_last;
  logic        row_last;
  logic [3:0]  row_final;
  logic        unit_last;
  logic        go;
  logic        window_load;

  assign unit_setup = (state == SETUP);

  // REQUEST
  // Row r of the window reads plane row low + min(max(r - skip, 0), span). Its tile row and
  // the tile column of each word are counted from the window's first tile.
  always_comb begin
    logic [3:0] row_offset;
    logic [3:0] row_place;
    logic [2:0] col_place;
    logic [1:0] tile_row;
    logic [1:0] tile_col;
    row_offset = (row < row_skip) ? 4'd0 : row - row_skip;
    if (row_offset > row_span) begin
      row_offset = row_span;
    end
    row_place = row_offset + {2'd0, row_phase};
    col_place = {2'd0, col_phase[2]} + {1'b0, word};
    tile_row = row_place[3:2];
    tile_col = col_place[2:1];
    if (chroma) begin
      next_index = {unit, tile_row[0], tile_col[0]};
    end else begin
      next_index = {tile_row, 1'b0} + {2'd0, tile_row} + {2'd0, tile_col};
    end
    next_word = {row_place[1:0], col_place[0]};
  end

  assign row_start = (word == 2'd0);
  assign word_last = (word == word_final);
  assign row_final = chroma ? 4'd4 : 4'd11;
  assign row_last = (row == row_final);
  assign unit_last = ~chroma | (unit == 2'd3);

  // ISSUE
  assign entry_index = request_index;
  assign go = ~write_slot & request_valid & entry_recorded & entry_filled & (~row_start | (rows_open != 2'd2));
  assign read_en = go;
  assign read_addr = {entry, request_word};
  assign block_done = go & final_word;
  assign block_start = next_ready & ((state == IDLE) | block_done);
  assign block_busy = (state != IDLE);

  // The walk leaves IDLE only at a window load and returns to it at the block's last read, whose
  // word is issued at that edge
  assign busy_next = window_load | block_busy;

  // WINDOW LOAD
  // Only the low bits of the clamped ends are kept, because a window spans at most 12 samples
  // and the walk counts tiles and words from its first one.
  assign window_load = block_start | (unit_setup & unit_ready);

  always_comb begin
    if (unit_setup) begin
      load_chroma = unit_chroma;
      load_fx = unit_fx;
      load_fy = unit_fy;
      load_col_low = unit_col_low;
      load_col_high = unit_col_high;
      load_col_skip = unit_col_skip;
      load_row_low = unit_row_low;
      load_row_high = unit_row_high;
      load_row_skip = unit_row_skip;
    end else begin
      load_chroma = next_chroma;
      load_fx = next_fx;
      load_fy = next_fy;
      load_col_low = next_col_low;
      load_col_high = next_col_high;
      load_col_skip = next_col_skip;
      load_row_low = next_row_low;
      load_row_high = next_row_high;
      load_row_skip = next_row_skip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma <= 1'b0;
      fx <= '0;
      fy <= '0;
      col_phase <= '0;
      col_skip <= '0;
      col_span <= '0;
      row_phase <= '0;
      row_skip <= '0;
      row_span <= '0;
      word_final <= '0;
      coded <= 1'b0;
      plane <= '0;
      block_x <= '0;
      block_y <= '0;
    end else if (window_load) begin
      chroma <= load_chroma;
      fx <= load_fx;
      fy <= load_fy;
      col_phase <= load_col_low[2:0];
      col_skip <= load_col_skip;
      col_span <= load_col_high - load_col_low;
      row_phase <= load_row_low[1:0];
      row_skip <= load_row_skip;
      row_span <= load_row_high - load_row_low;
      word_final <= load_col_high[3:2] - load_col_low[3:2];
      if (block_start) begin
        coded <= next_coded;
        plane <= next_plane;
        block_x <= next_bx;
        block_y <= next_by;
      end
    end
  end

  // WALK
  // A unit's first read is always word 0 of its first tile, so its request comes with the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      unit <= '0;
      row <= '0;
      word <= '0;
      final_word <= 1'b0;
      request_valid <= 1'b0;
      request_index <= '0;
      request_word <= '0;
    end else begin
      if (window_load) begin
        state <= WALK;
        row <= '0;
        word <= '0;
        final_word <= 1'b0;
        request_valid <= 1'b1;
        request_index <= block_start ? 4'd0 : {unit, 2'd0};
        request_word <= {load_row_low[1:0], load_col_low[2]};
        if (block_start) begin
          unit <= '0;
        end
      end else if (state == WALK) begin
        if (write_slot) begin
          request_valid <= 1'b1;
          request_index <= next_index;
          request_word <= next_word;
        end else if (go) begin
          request_valid <= 1'b0;
          if (!word_last) begin
            word <= word + 2'd1;
            final_word <= (word + 2'd1 == word_final) & row_last & unit_last;
          end else if (!row_last) begin
            word <= '0;
            row <= row + 4'd1;
            final_word <= (word_final == 2'd0) & (row + 4'd1 == row_final) & unit_last;
          end else if (!unit_last) begin
            unit <= unit + 2'd1;
            state <= SETUP;
          end else begin
            state <= IDLE;
          end
        end
      end
    end
  end

  // OPEN ROWS
  // A row is open from its first read until it leaves the row register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_open <= '0;
    end else if (go && row_start && !row_done) begin
      rows_open <= rows_open + 2'd1;
    end else if (row_done && !(go && row_start)) begin
      rows_open <= rows_open - 2'd1;
    end
  end

  // ISSUED WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_word <= '0;
      issued_word_last <= 1'b0;
      issued_col_phase <= '0;
      issued_col_skip <= '0;
      issued_col_span <= '0;
      issued_chroma <= 1'b0;
      issued_fx <= '0;
      issued_fy <= '0;
      issued_first <= 1'b0;
      issued_last <= 1'b0;
      issued_unit <= '0;
      issued_blk_last <= 1'b0;
      issued_coded <= 1'b0;
      issued_plane <= '0;
      issued_bx <= '0;
      issued_by <= '0;
    end else begin
      issued <= go;
      if (go) begin
        issued_word <= word;
        issued_word_last <= word_last;
        issued_col_phase <= col_phase[1:0];
        issued_col_skip <= col_skip;
        issued_col_span <= col_span;
        issued_chroma <= chroma;
        issued_fx <= fx;
        issued_fy <= fy;
        issued_first <= (row == 4'd0);
        issued_last <= row_last;
        issued_unit <= unit;
        issued_blk_last <= row_last & unit_last;
        issued_coded <= coded;
        issued_plane <= plane;
        issued_bx <= block_x;
        issued_by <= block_y;
      end
    end
  end

  // CHECKS
  rows_open_limit: assert property (@(posedge clk) disable iff (!rst_n) rows_open != 2'd3);
  setup_only_chroma: assert property (@(posedge clk) disable iff (!rst_n) state == SETUP |-> chroma);
  final_position: assert property (@(posedge clk) disable iff (!rst_n)
    state == WALK |-> final_word == (word_last && row_last && unit_last));

endmodule
