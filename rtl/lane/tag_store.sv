// Tags of the lane's 32 cache lines, matched in one cycle, with the round-robin victim choice.
module tag_store
  import mc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Lookup of one tile a cycle. The tag comes from a register, and the results are
  // registered by the walk at the end of the cycle.
  input  logic [18:0]        lookup_tag,     // {tile row, tile column, plane}
  input  logic [ENTRIES-1:0] pinned,         // entries that a block in the lane uses
  output logic               match_hit,      // a valid entry holds the tile
  output logic               match_filled,
  output logic [ENTRY_W-1:0] match_entry,
  output logic [ENTRIES-1:0] match_lines,    // one-hot form of match_entry
  output logic               victim_found,
  output logic [ENTRY_W-1:0] victim_entry,
  output logic [ENTRIES-1:0] victim_lines,   // one-hot form of victim_entry
  input  logic               allocate,       // victim takes the tag, not filled
  input  logic               clear,          // first block of a picture

  // Lines written by the fill side
  input  logic               ref_line_done,
  input  logic [ENTRY_W-1:0] ref_line_entry,
  input  logic               bg_line_done,
  input  logic [ENTRY_W-1:0] bg_line_entry,
  output logic [ENTRIES-1:0] filled,
  output logic [1:0]         lines_filled    // entries filled at this edge
);

  logic [18:0]        tags [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] ref_written;
  logic [ENTRIES-1:0] bg_written;
  logic [ENTRIES-1:0] ahead;                 // entries at or after the round-robin pointer
  logic [ENTRIES-1:0] after_victim;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_ahead;
  logic [ENTRIES-1:0] ref_set;
  logic [ENTRIES-1:0] bg_set;
  logic               same_line;
  logic               ref_completes;
  logic               bg_completes;

  // MATCH
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      match[k] = valid[k] & (tags[k] == lookup_tag);
    end
  end

  assign match_hit = |match;
  assign match_lines = match;
  assign match_filled = |(match & filled);

  always_comb begin
    match_entry = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (match[k]) begin
        match_entry = match_entry | ENTRY_W'(k);
      end
    end
  end

  // VICTIM
  // The first entry at or after the pointer that no block pins, else the first one from entry 0.
  // The pointer is kept as the mask of entries at or after it.
  assign free = ~pinned;
  assign free_ahead = free & ahead;

  always_comb begin
    logic [ENTRIES-1:0] search;
    logic               seen;
    search = (|free_ahead) ? free_ahead : free;
    seen = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      victim_lines[k] = search[k] & ~seen;
      seen = seen | search[k];
    end
  end

  always_comb begin
    victim_entry = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (victim_lines[k]) begin
        victim_entry = victim_entry | ENTRY_W'(k);
      end
    end
  end

  assign victim_found = |free;

  // TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ENTRIES; k++) begin
        tags[k] <= '0;
      end
      ahead <= '1;
    end else if (allocate) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (victim_lines[k]) begin
          tags[k] <= lookup_tag;
        end
      end
      ahead <= after_victim;
    end
  end

  // The entries after the victim. After entry 31 the search starts again from entry 0.
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      after_victim[k] = passed;
      passed = passed | victim_lines[k];
    end
  end

  // STATE BITS
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      ref_set[k] = ref_line_done & (ref_line_entry == ENTRY_W'(k));
      bg_set[k] = bg_line_done & (bg_line_entry == ENTRY_W'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      ref_written <= '0;
      bg_written <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (clear) begin
          valid[k] <= 1'b0;
        end else if (allocate && victim_lines[k]) begin
          valid[k] <= 1'b1;
        end
        if (allocate && victim_lines[k]) begin
          ref_written[k] <= 1'b0;
          bg_written[k] <= 1'b0;
        end else begin
          ref_written[k] <= ref_written[k] | ref_set[k];
          bg_written[k] <= bg_written[k] | bg_set[k];
        end
      end
    end
  end

  assign filled = ref_written & bg_written;

  // An entry is filled by whichever cache writes its line last
  assign same_line = ref_line_done & bg_line_done & (ref_line_entry == bg_line_entry);
  assign ref_completes = ref_line_done & (bg_written[ref_line_entry] | same_line);
  assign bg_completes = bg_line_done & ref_written[bg_line_entry] & ~same_line;
  assign lines_filled = {1'b0, ref_completes} + {1'b0, bg_completes};

  // CHECKS
  victim_not_pinned: assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> victim_found && (victim_lines & pinned) == '0 && $onehot(victim_lines));
  no_second_miss: assert property (@(posedge clk) disable iff (!rst_n) allocate |-> !match_hit);
  one_match: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(match));
  ref_fill_pending: assert property (@(posedge clk) disable iff (!rst_n)
    ref_line_done |-> valid[ref_line_entry] && !ref_written[ref_line_entry]);
  bg_fill_pending: assert property (@(posedge clk) disable iff (!rst_n)
    bg_line_done |-> valid[bg_line_entry] && !bg_written[bg_line_entry]);
  clear_when_filled: assert property (@(posedge clk) disable iff (!rst_n)
    clear |-> (valid & ~filled) == '0);

endmodule
