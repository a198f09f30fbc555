// Window walk of a lane, which looks up the tiles of each window and reads its rows from both caches.
module win_walk
  import mc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write_slot,

  // Block descriptors from blk_queue
  input  logic               desc_valid,
  output logic               desc_take,
  input  logic [BLK_W-1:0]   desc_data,

  // Tag store
  output logic [18:0]        lookup_tag,
  output logic [ENTRIES-1:0] pinned,
  input  logic               match_hit,
  input  logic               match_filled,
  input  logic [ENTRY_W-1:0] match_entry,
  input  logic [ENTRIES-1:0] match_lines,
  input  logic               victim_found,
  input  logic [ENTRY_W-1:0] victim_entry,
  input  logic [ENTRIES-1:0] victim_lines,
  output logic               allocate,
  output logic               clear_tags,
  input  logic [ENTRIES-1:0] filled,
  input  logic [1:0]         lines_filled,

  // Lockstep cache reads
  output logic               read_en,
  output logic [7:0]         read_addr,
  input  logic [31:0]        ref_read_data,
  input  logic [31:0]        bg_read_data,

  // Lane miss port
  output logic               miss_valid,
  input  logic               miss_ready,
  output logic [MISS_W-1:0]  miss_data,

  // Window rows to diff_filter
  output logic               row_valid,
  input  logic               row_ready,
  output logic [95:0]        row_ref,
  output logic [95:0]        row_bg,
  output logic               row_chroma,
  output logic [2:0]         row_fx,
  output logic [2:0]         row_fy,
  output logic               row_first,
  output logic               row_last,
  output logic [1:0]         row_unit,
  output logic               row_blk_last,
  output logic               row_coded,
  output logic [1:0]         row_plane,
  output logic [7:0]         row_bx,
  output logic [7:0]         row_by,

  // A block, a miss or a word in the read pipe is held after this edge
  output logic               busy_next
);

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_SETUP,          // window of the next chroma unit
    LOOKUP_MATCH
  } lookup_state_t;

  // BLOCK SLOTS
  // Two blocks at most are in the cache pipeline: the one being read and the one being looked up,
  // which may be the same. Each slot keeps its descriptor, the window of its first unit, the
  // entry of every tile and a pin mask.
  logic [BLK_W-1:0]   slot_desc [2];
  logic [30:0]        slot_window [2];
  logic [1:0]         slot_busy;
  logic [1:0]         slot_busy_next;
  logic [ENTRY_W-1:0] entry_table [2][16];
  logic [15:0]        recorded [2];
  logic [ENTRIES-1:0] pin_mask [2];
  logic [1:0]         first_hit;             // the block's first tile hit a filled line
  logic               pipeline_empty;

  // HEAD WINDOW
  // Window of the first unit of the descriptor at the head of blk_queue, one cycle after it
  // arrives, so that a take loads the walks without the window arithmetic
  logic               head_ready;
  logic               head_chroma;
  logic [2:0]         head_fx;
  logic [2:0]         head_fy;
  logic [10:0]        head_col_low;
  logic [3:0]         head_col_high;
  logic [3:0]         head_col_skip;
  logic [10:0]        head_row_low;
  logic [3:0]         head_row_high;
  logic [3:0]         head_row_skip;
  logic [1:0]         head_col_tiles;        // tile columns of the window, less one
  logic [1:0]         head_row_tiles;
  logic [30:0]        head_window;

  logic               window_chroma;
  logic [2:0]         window_fx;
  logic [2:0]         window_fy;
  logic [10:0]        window_col_low;
  logic [10:0]        window_col_high;
  logic [3:0]         window_col_skip;
  logic [10:0]        window_row_low;
  logic [10:0]        window_row_high;
  logic [3:0]         window_row_skip;

  // LOOKUP
  lookup_state_t      lookup_state;
  logic               lookup_slot;
  logic [1:0]         lookup_unit;
  logic               lookup_chroma;
  logic               lookup_first;          // first tile of the block
  logic               lookup_final;          // last tile of the block
  logic               final_next;
  logic [1:0]         tile_col;
  logic [1:0]         tile_row;
  logic [1:0]         tile_col_last;
  logic [1:0]         tile_row_last;
  logic [7:0]         tile_x_first;
  logic [3:0]         lookup_index;
  logic               record;
  logic [ENTRY_W-1:0] chosen_entry;
  logic [ENTRIES-1:0] chosen_line;
  logic               take_slot;
  logic [3:0]         outstanding;           // misses not yet filled
  logic [3:0]         outstanding_next;

  logic               window_unit_chroma;
  logic [2:0]         window_unit_fx;
  logic [2:0]         window_unit_fy;
  logic [10:0]        window_unit_col_low;
  logic [10:0]        window_unit_col_high;
  logic [3:0]         window_unit_col_skip;
  logic [10:0]        window_unit_row_low;
  logic [10:0]        window_unit_row_high;
  logic [3:0]         window_unit_row_skip;
  logic [3:0]         unit_select;
  logic [3:0]         unit_selected;
  logic               unit_ready;
  logic               unit_chroma;
  logic [2:0]         unit_fx;
  logic [2:0]         unit_fy;
  logic [10:0]        unit_col_low;
  logic [4:0]         unit_col_high;
  logic [3:0]         unit_col_skip;
  logic [10:0]        unit_row_low;
  logic [3:0]         unit_row_high;
  logic [3:0]         unit_row_skip;
  logic [1:0]         unit_col_tiles;
  logic [1:0]         unit_row_tiles;
  logic               unit_for_read;
  logic               lookup_setup;

  // READ
  logic               read_slot;
  logic               read_next_slot;
  logic               read_busy;
  logic               read_unit_setup;
  logic [1:0]         read_unit;
  logic               read_start;
  logic               read_done;
  logic               read_next_ready;
  logic [30:0]        read_next_window;
  logic [BLK_W-1:0]   read_next_desc;
  logic [3:0]         read_index;
  logic [ENTRY_W-1:0] read_entry;
  logic [1:0]         rows_open;
  logic               read_busy_next;
  logic               row_busy_next;

  logic               issued;
  logic [1:0]         issued_word;
  logic               issued_word_last;
  logic [1:0]         issued_col_phase;
  logic [3:0]         issued_col_skip;
  logic [3:0]         issued_col_span;
  logic               issued_chroma;
  logic [2:0]         issued_fx;
  logic [2:0]         issued_fy;
  logic               issued_first;
  logic               issued_last;
  logic [1:0]         issued_unit;
  logic               issued_blk_last;
  logic               issued_coded;
  logic [1:0]         issued_plane;
  logic [7:0]         issued_bx;
  logic [7:0]         issued_by;

  assign pinned = pin_mask[0] | pin_mask[1];
  assign pipeline_empty = (slot_busy == 2'b00);

  // HEAD WINDOW
  unit_window u_head_window (
    .desc(desc_data),
    .unit(2'd0),
    .chroma(window_chroma),
    .phase_x(window_fx),
    .phase_y(window_fy),
    .col_low(window_col_low),
    .col_high(window_col_high),
    .col_skip(window_col_skip),
    .row_low(window_row_low),
    .row_high(window_row_high),
    .row_skip(window_row_skip)
  );

  // The window spans at most three tile columns and four tile rows, so the low bits of its
  // clamped ends give the counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      head_chroma <= 1'b0;
      head_fx <= '0;
      head_fy <= '0;
      head_col_low <= '0;
      head_col_high <= '0;
      head_col_skip <= '0;
      head_row_low <= '0;
      head_row_high <= '0;
      head_row_skip <= '0;
      head_col_tiles <= '0;
      head_row_tiles <= '0;
    end else begin
      head_ready <= desc_valid & ~desc_take;
      head_chroma <= window_chroma;
      head_fx <= window_fx;
      head_fy <= window_fy;
      head_col_low <= window_col_low;
      head_col_high <= window_col_high[3:0];
      head_col_skip <= window_col_skip;
      head_row_low <= window_row_low;
      head_row_high <= window_row_high[3:0];
      head_row_skip <= window_row_skip;
      head_col_tiles <= window_col_high[4:3] - window_col_low[4:3];
      head_row_tiles <= window_row_high[3:2] - window_row_low[3:2];
    end
  end

  // The part of a window that the read walk keeps
  assign head_window = {head_chroma, head_fx, head_fy, head_col_low[3:0], head_col_high,
                        head_col_skip, head_row_low[3:0], head_row_high, head_row_skip};

  // WINDOW OF LATER CHROMA UNITS
  // One unit window serves both walks, with a register after it, so a unit start takes two
  // cycles. The read walk has it first, and a lookup that wants it in the same cycle waits.
  assign unit_for_read = read_unit_setup;
  assign unit_select = unit_for_read ? {1'b1, read_slot, read_unit} : {1'b0, lookup_slot, lookup_unit};
  assign unit_ready = (unit_select == unit_selected);
  assign lookup_setup = (lookup_state == LOOKUP_SETUP) & ~unit_for_read & unit_ready;

  unit_window u_unit_window (
    .desc(slot_desc[unit_for_read ? read_slot : lookup_slot]),
    .unit(unit_for_read ? read_unit : lookup_unit),
    .chroma(window_unit_chroma),
    .phase_x(window_unit_fx),
    .phase_y(window_unit_fy),
    .col_low(window_unit_col_low),
    .col_high(window_unit_col_high),
    .col_skip(window_unit_col_skip),
    .row_low(window_unit_row_low),
    .row_high(window_unit_row_high),
    .row_skip(window_unit_row_skip)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_selected <= '0;
      unit_chroma <= 1'b0;
      unit_fx <= '0;
      unit_fy <= '0;
      unit_col_low <= '0;
      unit_col_high <= '0;
      unit_col_skip <= '0;
      unit_row_low <= '0;
      unit_row_high <= '0;
      unit_row_skip <= '0;
    end else begin
      unit_selected <= unit_select;
      unit_chroma <= window_unit_chroma;
      unit_fx <= window_unit_fx;
      unit_fy <= window_unit_fy;
      unit_col_low <= window_unit_col_low;
      unit_col_high <= window_unit_col_high[4:0];
      unit_col_skip <= window_unit_col_skip;
      unit_row_low <= window_unit_row_low;
      unit_row_high <= window_unit_row_high[3:0];
      unit_row_skip <= window_unit_row_skip;
    end
  end

  assign unit_col_tiles = unit_col_high[4:3] - unit_col_low[4:3];
  assign unit_row_tiles = unit_row_high[3:2] - unit_row_low[3:2];

  // MATCH AND RECORD
  // A tile that matches is recorded whether or not its line is filled yet. A tile that misses
  // takes the victim, unless no entry is free or eight misses are outstanding.
  assign allocate = (lookup_state == LOOKUP_MATCH) & ~match_hit & victim_found & (outstanding != 4'(LANE_MISSES));
  assign record = (lookup_state == LOOKUP_MATCH) & (match_hit | allocate);
  assign chosen_entry = match_hit ? match_entry : victim_entry;
  assign chosen_line = match_hit ? match_lines : victim_lines;

  always_comb begin
    if (lookup_chroma) begin
      lookup_index = {lookup_unit, tile_row[0], tile_col[0]};
    end else begin
      lookup_index = {tile_row, 1'b0} + {2'd0, tile_row} + {2'd0, tile_col};
    end
  end

  // TAKE
  // The next block is taken when the lookup is idle or records its last tile, and its slot is
  // free. A first block of a picture waits for an empty pipeline and clears the tags as it is taken.
  assign take_slot = ~lookup_slot;
  assign desc_take = desc_valid & head_ready
                   & ((lookup_state == LOOKUP_IDLE) | (record & lookup_final))
                   & ~slot_busy[take_slot]
                   & (~desc_data[35] | pipeline_empty);
  assign clear_tags = desc_take & desc_data[35];

  // LOOKUP WALK
  always_comb begin
    final_next = lookup_final;
    if (desc_take) begin
      final_next = (head_col_tiles == 2'd0) & (head_row_tiles == 2'd0) & ~head_chroma;
    end else if (lookup_setup) begin
      final_next = (unit_col_tiles == 2'd0) & (unit_row_tiles == 2'd0) & (lookup_unit == 2'd3);
    end else if (record) begin
      if (tile_col != tile_col_last) begin
        final_next = (tile_col + 2'd1 == tile_col_last) & (tile_row == tile_row_last)
                   & (~lookup_chroma | (lookup_unit == 2'd3));
      end else if (tile_row != tile_row_last) begin
        final_next = (tile_col_last == 2'd0) & (tile_row + 2'd1 == tile_row_last)
                   & (~lookup_chroma | (lookup_unit == 2'd3));
      end else begin
        final_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      lookup_slot <= 1'b1;
      lookup_unit <= '0;
      lookup_chroma <= 1'b0;
      lookup_first <= 1'b0;
      lookup_final <= 1'b0;
      lookup_tag <= '0;
      tile_col <= '0;
      tile_row <= '0;
      tile_col_last <= '0;
      tile_row_last <= '0;
      tile_x_first <= '0;
    end else begin
      lookup_final <= final_next;
      if (desc_take) begin
        lookup_state <= LOOKUP_MATCH;
        lookup_slot <= take_slot;
        lookup_unit <= '0;
        lookup_first <= 1'b1;
        lookup_chroma <= head_chroma;
        lookup_tag <= {head_row_low[10:2], head_col_low[10:3], desc_data[1:0]};
        tile_col <= '0;
        tile_row <= '0;
        tile_col_last <= head_col_tiles;
        tile_row_last <= head_row_tiles;
        tile_x_first <= head_col_low[10:3];
      end else if (lookup_setup) begin
        lookup_state <= LOOKUP_MATCH;
        lookup_chroma <= unit_chroma;
        lookup_tag <= {unit_row_low[10:2], unit_col_low[10:3], slot_desc[lookup_slot][1:0]};
        tile_col <= '0;
        tile_row <= '0;
        tile_col_last <= unit_col_tiles;
        tile_row_last <= unit_row_tiles;
        tile_x_first <= unit_col_low[10:3];
      end else if (record) begin
        lookup_first <= 1'b0;
        if (tile_col != tile_col_last) begin
          tile_col <= tile_col + 2'd1;
          lookup_tag[9:2] <= lookup_tag[9:2] + 8'd1;
        end else if (tile_row != tile_row_last) begin
          tile_col <= '0;
          tile_row <= tile_row + 2'd1;
          lookup_tag[9:2] <= tile_x_first;
          lookup_tag[18:10] <= lookup_tag[18:10] + 9'd1;
        end else if (!lookup_final) begin
          lookup_unit <= lookup_unit + 2'd1;
          lookup_state <= LOOKUP_SETUP;
        end else begin
          lookup_state <= LOOKUP_IDLE;
        end
      end
    end
  end

  // OUTSTANDING MISSES
  assign outstanding_next = outstanding + {3'd0, allocate} - {2'd0, lines_filled};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  miss_queue u_miss_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(allocate),
    .push_data({victim_entry, lookup_tag}),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data)
  );

  // SLOT STATE
  always_comb begin
    slot_busy_next = slot_busy;
    if (read_done) begin
      slot_busy_next[read_slot] = 1'b0;
    end
    if (desc_take) begin
      slot_busy_next[take_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        slot_desc[s] <= '0;
        slot_window[s] <= '0;
        recorded[s] <= '0;
        pin_mask[s] <= '0;
        for (int k = 0; k < 16; k++) begin
          entry_table[s][k] <= '0;
        end
      end
      slot_busy <= '0;
      first_hit <= '0;
    end else begin
      slot_busy <= slot_busy_next;
      if (record) begin
        entry_table[lookup_slot][lookup_index] <= chosen_entry;
        recorded[lookup_slot][lookup_index] <= 1'b1;
        pin_mask[lookup_slot] <= pin_mask[lookup_slot] | chosen_line;
        if (lookup_first) begin
          first_hit[lookup_slot] <= match_hit & match_filled;
        end
      end
      if (read_done) begin
        pin_mask[read_slot] <= '0;
      end
      if (desc_take) begin
        slot_desc[take_slot] <= desc_data;
        slot_window[take_slot] <= head_window;
        recorded[take_slot] <= '0;
        first_hit[take_slot] <= 1'b0;
      end
    end
  end

  // READ SIDE
  // The next block to read is in the other slot while a block is being read. It starts at the
  // edge of the last read of the block before, or when it is taken into an idle lane.
  assign read_next_slot = read_busy ? ~read_slot : read_slot;
  assign read_next_ready = slot_busy[read_next_slot] | (desc_take & (take_slot == read_next_slot));
  assign read_next_window = slot_busy[read_next_slot] ? slot_window[read_next_slot] : head_window;
  assign read_next_desc = slot_busy[read_next_slot] ? slot_desc[read_next_slot] : desc_data;
  assign read_entry = entry_table[read_slot][read_index];

  read_walk u_read_walk (
    .clk(clk),
    .rst_n(rst_n),
    .write_slot(write_slot),
    .next_ready(read_next_ready),
    .next_chroma(read_next_window[30]),
    .next_fx(read_next_window[29:27]),
    .next_fy(read_next_window[26:24]),
    .next_col_low(read_next_window[23:20]),
    .next_col_high(read_next_window[19:16]),
    .next_col_skip(read_next_window[15:12]),
    .next_row_low(read_next_window[11:8]),
    .next_row_high(read_next_window[7:4]),
    .next_row_skip(read_next_window[3:0]),
    .next_coded(read_next_desc[34]),
    .next_plane(read_next_desc[1:0]),
    .next_bx(read_next_desc[9:2]),
    .next_by(read_next_desc[17:10]),
    .unit_setup(read_unit_setup),
    .unit(read_unit),
    .unit_ready(unit_ready),
    .unit_chroma(unit_chroma),
    .unit_fx(unit_fx),
    .unit_fy(unit_fy),
    .unit_col_low(unit_col_low[3:0]),
    .unit_col_high(unit_col_high[3:0]),
    .unit_col_skip(unit_col_skip),
    .unit_row_low(unit_row_low[3:0]),
    .unit_row_high(unit_row_high[3:0]),
    .unit_row_skip(unit_row_skip),
    .block_busy(read_busy),
    .block_start(read_start),
    .block_done(read_done),
    .entry_index(read_index),
    .entry(read_entry),
    .entry_recorded(recorded[read_slot][read_index]),
    .entry_filled(filled[read_entry]),
    .read_en(read_en),
    .read_addr(read_addr),
    .row_done(row_valid & row_ready),
    .rows_open(rows_open),
    .issued(issued),
    .issued_word(issued_word),
    .issued_word_last(issued_word_last),
    .issued_col_phase(issued_col_phase),
    .issued_col_skip(issued_col_skip),
    .issued_col_span(issued_col_span),
    .issued_chroma(issued_chroma),
    .issued_fx(issued_fx),
    .issued_fy(issued_fy),
    .issued_first(issued_first),
    .issued_last(issued_last),
    .issued_unit(issued_unit),
    .issued_blk_last(issued_blk_last),
    .issued_coded(issued_coded),
    .issued_plane(issued_plane),
    .issued_bx(issued_bx),
    .issued_by(issued_by),
    .busy_next(read_busy_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else if (read_done) begin
      read_slot <= ~read_slot;
    end
  end

  row_assemble u_row_assemble (
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(issued),
    .read_ref(ref_read_data),
    .read_bg(bg_read_data),
    .read_word(issued_word),
    .read_word_last(issued_word_last),
    .read_col_phase(issued_col_phase),
    .read_col_skip(issued_col_skip),
    .read_col_span(issued_col_span),
    .read_chroma(issued_chroma),
    .read_fx(issued_fx),
    .read_fy(issued_fy),
    .read_first(issued_first),
    .read_last(issued_last),
    .read_unit(issued_unit),
    .read_blk_last(issued_blk_last),
    .read_coded(issued_coded),
    .read_plane(issued_plane),
    .read_bx(issued_bx),
    .read_by(issued_by),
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
    .busy_next(row_busy_next)
  );

  // WORK HELD
  // A block holds its slot from its take to its last read, which covers its lookups. A miss stays
  // outstanding from its allocation through the miss queue until its line is filled.
  assign busy_next = (slot_busy_next != 2'b00) | (outstanding_next != 4'd0) | read_busy_next | row_busy_next;

  // CHECKS
  // A block starts being read at the later of its take and the last read of the block
  // before. If its first tile hit, its first read leaves at the second or third edge after that,
  // so the data are in the SRAM output register by the fourth. Edges at which the row register
  // is full restart the count, since they hold any read.
  logic       first_pending;
  logic [1:0] first_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      first_clock <= '0;
    end else if (read_start) begin
      first_pending <= 1'b1;
      first_clock <= '0;
    end else if (read_en) begin
      first_pending <= 1'b0;
    end else if (first_pending) begin
      if (rows_open == 2'd2) begin
        first_clock <= '0;
      end else if (first_clock != 2'd3) begin
        first_clock <= first_clock + 2'd1;
      end
    end
  end

  hit_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !(first_pending && first_hit[read_slot] && first_clock == 2'd3));
  outstanding_limit: assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= 4'(LANE_MISSES));
  read_recorded_only: assert property (@(posedge clk) disable iff (!rst_n)
    read_en |-> pin_mask[read_slot][read_entry]);

endmodule
