// Merges the lanes' output words into tile slots of both write-combining buffers.
module pix_merge
  import mc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lanes
  input  logic [LANES-1:0]       pix_valid,
  output logic [LANES-1:0]       pix_ready,      // from registers
  input  logic [LANES*PIX_W-1:0] pix_data,

  // Both buffers
  output logic                   wr_en,
  output logic [7:0]             wr_addr,
  output logic [31:0]            wr_data,

  // Full tiles to the write master
  output logic                   tile_valid,
  input  logic                   tile_ready,
  output logic [4:0]             tile_slot,
  output logic [1:0]             tile_plane,
  output logic [7:0]             tile_x,
  output logic [8:0]             tile_y,

  // Slots whose beats have been read
  input  logic                   free_valid,
  input  logic [4:0]             free_slot
);

  localparam int SLOTS = 32;
  localparam int QUEUE_DEPTH = 4;        // full tiles waiting for the write master
  localparam int TILE_W = 24;

  // INPUT REGISTERS
  // One word per lane, so that the lanes' ready comes from a register.
  logic [LANES-1:0] held_valid;
  logic [PIX_W-1:0] held_word [LANES];
  logic             active;
  logic [LANES-1:0] grant;

  assign pix_ready = ~held_valid & {LANES{active}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      held_valid <= '0;
    end else begin
      active <= 1'b1;
      held_valid <= (held_valid & ~grant) | (pix_valid & pix_ready);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_held
    logic             held_clk;
    logic [PIX_W-1:0] held;

    clock_gate u_gate_held (
      .clk(clk),
      .enable(pix_valid[lane] && pix_ready[lane]),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= pix_data[lane * PIX_W +: PIX_W];
    end

    assign held_word[lane] = held;
  end

  // LANE TILE STATE
  // A lane finishes a tile's eight words before it starts the next, so one
  // current slot and one word count per lane are enough.
  logic [LANES-1:0] current_valid;
  logic [4:0]       current_slot [LANES];
  logic [2:0]       current_count [LANES];

  // FREE SLOTS
  logic [SLOTS-1:0] free_mask;
  logic             free_any;
  logic [4:0]       free_first;

  always_comb begin
    free_any = 1'b0;
    free_first = 5'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_mask[slot]) begin
        free_any = 1'b1;
        free_first = 5'(slot);
      end
    end
  end

  // ROUND-ROBIN CHOICE
  // A word that starts a tile needs a free slot, and one that ends a tile needs
  // a place in the queue, counting the tile that is being written now.
  logic [2:0]       queue_count;
  logic             push_valid;
  logic             queue_room;
  logic [LANES-1:0] completes;
  logic [LANES-1:0] eligible;
  logic [1:0]       last_lane;
  logic [1:0]       candidate;
  logic [1:0]       chosen;
  logic             chosen_any;

  assign queue_room = ({1'b0, queue_count} + {3'd0, push_valid}) < 4'(QUEUE_DEPTH);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      completes[lane] = current_valid[lane] && current_count[lane] == 3'd7;
      eligible[lane] = held_valid[lane]
                    && (current_valid[lane] || free_any)
                    && (!completes[lane] || queue_room);
    end
  end

  always_comb begin
    chosen_any = 1'b0;
    chosen = last_lane;
    for (int step = 1; step <= LANES; step++) begin
      candidate = last_lane + 2'(step);
      if (!chosen_any && eligible[candidate]) begin
        chosen_any = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign grant = chosen_any ? LANES'(1) << chosen : '0;

  // CHOSEN WORD
  logic [PIX_W-1:0] word;
  logic             allocate;
  logic [4:0]       slot;

  assign word = held_word[chosen];
  assign allocate = chosen_any && !current_valid[chosen];
  assign slot = current_valid[chosen] ? current_slot[chosen] : free_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd0;
      current_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        current_slot[lane] <= 5'd0;
        current_count[lane] <= 3'd0;
      end
      free_mask <= '1;
    end else begin
      if (chosen_any) begin
        last_lane <= chosen;
        current_count[chosen] <= current_count[chosen] + 3'd1;
        current_slot[chosen] <= slot;
        current_valid[chosen] <= !completes[chosen];
      end
      free_mask <= (free_mask & ~(allocate ? SLOTS'(1) << free_first : '0))
                 | (free_valid ? SLOTS'(1) << free_slot : '0);
    end
  end

  // BUFFER WRITE
  // The full tile is queued with its last write, so the write master never
  // reads a word before it is in the buffers.
  logic [TILE_W-1:0] push_tile;
  logic              write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      wr_en <= chosen_any;
      push_valid <= chosen_any && completes[chosen];
    end
  end

  // A word is chosen only while one is held. The gate opens on any held word,
  // which comes straight from registers, and the choice stays in the data.
  clock_gate u_gate_write (
    .clk(clk),
    .enable(held_valid != '0),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= 8'd0;
      wr_data <= 32'd0;
      push_tile <= '0;
    end else if (chosen_any) begin
      wr_addr <= {slot, word[21:19]};
      wr_data <= word[53:22];
      push_tile <= {slot, word[1:0], word[9:2], word[18:10]};
    end
  end

  // FULL TILE QUEUE
  logic [TILE_W-1:0] queue [QUEUE_DEPTH];
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic              pop;

  assign tile_valid = queue_count != 3'd0;
  assign {tile_slot, tile_plane, tile_x, tile_y} = queue[queue_head];
  assign pop = tile_valid && tile_ready;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    logic              entry_clk;
    logic [TILE_W-1:0] tile;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(push_valid && queue_tail == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile <= push_tile;
    end

    assign queue[entry] = tile;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push_valid} - {2'd0, pop};
    end
  end

  // CHECKS
  logic in_reset;

  assign in_reset = !rst_n;

  free_of_used_slot : assert property (@(posedge clk) disable iff (in_reset)
    free_valid |-> !free_mask[free_slot]);
  queue_not_over : assert property (@(posedge clk) disable iff (in_reset)
    queue_count <= 3'(QUEUE_DEPTH));

endmodule
