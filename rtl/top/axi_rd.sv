// AXI4 read master: reads the reference and background tiles of each miss and returns them on the fill bus.
module axi_rd
  import mc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                mreq_valid,
  output logic                mreq_ready,
  input  logic [1:0]          mreq_lane,
  input  logic [MISS_W-1:0]   mreq_data,

  input  logic [7:0]          pic_w,
  input  logic [7:0]          pic_h,
  input  logic [15:0]         ref_base,
  input  logic [15:0]         bgin_base,

  output logic                axr_arvalid,
  input  logic                axr_arready,
  output logic [ADDR_W-1:0]   axr_araddr,
  output logic [7:0]          axr_arlen,
  output logic [2:0]          axr_arsize,
  output logic [1:0]          axr_arburst,

  input  logic                axr_rvalid,
  output logic                axr_rready,
  input  logic [AXI_W-1:0]    axr_rdata,
  input  logic [1:0]          axr_rresp,
  input  logic                axr_rlast,

  output logic [LANES-1:0]    fill_valid,
  output logic                fill_pic,
  output logic                fill_beat,
  output logic [ENTRY_W-1:0]  fill_entry,
  output logic [AXI_W-1:0]    fill_data,
  input  logic [2*LANES-1:0]  fill_credit,

  output logic                rd_error
);

  localparam int QUEUE_W = $clog2(READ_BURSTS);

  // Bursts always go out in pairs, reference first, so a queue slot holds one
  // pair and the burst count's low bit is the picture.
  typedef struct packed {
    logic [1:0]         lane;
    logic [ENTRY_W-1:0] entry;
  } pair_t;

  typedef struct packed {
    logic [1:0]         lane;
    logic               pic;
    logic [ENTRY_W-1:0] entry;
  } burst_t;

  assign axr_arlen = 8'd1;
  assign axr_arsize = 3'd4;
  assign axr_arburst = 2'd1;

  // PLANE OFFSETS
  logic [15:0] area;                // W * H macroblocks
  logic [23:0] offset_cb;
  logic [23:0] offset_cr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area <= '0;
      offset_cb <= '0;
      offset_cr <= '0;
    end else begin
      area <= pic_w * pic_h;
      offset_cb <= {area, 8'd0};
      offset_cr <= {area, 8'd0} + {2'd0, area, 6'd0};
    end
  end

  // TILE ADDRESS PIPE
  logic                mul_valid;
  logic [1:0]          mul_lane;
  logic [ENTRY_W-1:0]  mul_entry;
  logic [1:0]          mul_plane;
  logic [7:0]          mul_tx;
  logic [16:0]         mul_product;   // tile row times W
  logic                off_valid;
  logic [1:0]          off_lane;
  logic [ENTRY_W-1:0]  off_entry;
  logic                off_second;    // background burst is next
  logic [23:0]         off_offset;
  logic [18:0]         tile_index;
  logic [23:0]         plane_offset;
  logic                mul_load;
  logic                mul_clk;

  // A stage moves only into an empty stage, so no handshake from the AR port
  // reaches back to the arbiter.
  assign mreq_ready = !mul_valid || !off_valid;
  assign mul_load = mreq_valid && mreq_ready;

  always_comb begin
    if (mul_plane == PLANE_Y) begin
      tile_index = {1'b0, mul_product, 1'b0} + {11'd0, mul_tx};
    end else begin
      tile_index = {2'd0, mul_product} + {11'd0, mul_tx};
    end
    case (mul_plane)
      PLANE_Y: plane_offset = '0;
      PLANE_CB: plane_offset = offset_cb;
      default: plane_offset = offset_cr;
    endcase
  end

  // AR PORT AND BURST QUEUE
  pair_t              queue [READ_BURSTS / 2];
  logic [QUEUE_W:0]   queue_wr;
  logic [QUEUE_W:0]   queue_rd;
  logic [QUEUE_W:0]   queue_count;
  logic               queue_full;
  logic               issue;
  logic               ar_free;
  logic               ar_load;
  logic [15:0]        burst_base;

  assign queue_count = queue_wr - queue_rd;

  // A reference burst needs a whole free slot, since the head slot stays in use
  // until its background burst has finished.
  assign queue_full = off_second ? queue_count == (QUEUE_W + 1)'(READ_BURSTS) : queue_count >= (QUEUE_W + 1)'(READ_BURSTS - 1);
  assign issue = off_valid && !queue_full;
  assign ar_free = !axr_arvalid || axr_arready;
  assign ar_load = issue && ar_free;
  assign burst_base = off_second ? bgin_base : ref_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      off_valid <= 1'b0;
      off_lane <= '0;
      off_entry <= '0;
      off_second <= 1'b0;
      off_offset <= '0;
      axr_arvalid <= 1'b0;
      axr_araddr <= '0;
      queue_wr <= '0;
    end else begin
      // MULTIPLY
      if (mul_load) begin
        mul_valid <= 1'b1;
      end else if (!off_valid) begin
        mul_valid <= 1'b0;
      end

      // OFFSET
      if (!off_valid) begin
        off_valid <= mul_valid;
        off_lane <= mul_lane;
        off_entry <= mul_entry;
        off_second <= 1'b0;
        off_offset <= plane_offset + {tile_index[18:0], 5'd0};
      end else if (ar_load) begin
        off_second <= 1'b1;
        if (off_second) begin
          off_valid <= 1'b0;
        end
      end

      // ISSUE
      // The reference burst goes first, then the background burst of the same tile.
      if (ar_free) begin
        axr_arvalid <= issue;
        axr_araddr <= {burst_base + {8'd0, off_offset[23:16]}, off_offset[15:0]};
      end
      if (ar_load) begin
        queue_wr <= queue_wr + 1'b1;
      end
    end
  end

  // MULTIPLY STAGE PAYLOAD
  clock_gate u_gate_multiply (
    .clk(clk),
    .enable(mul_load),
    .test_enable(scan_en),
    .gated_clk(mul_clk)
  );

  always_ff @(posedge mul_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_lane <= '0;
      mul_entry <= '0;
      mul_plane <= '0;
      mul_tx <= '0;
      mul_product <= '0;
    end else begin
      mul_lane <= mreq_lane;
      mul_entry <= mreq_data[23:19];
      mul_plane <= mreq_data[1:0];
      mul_tx <= mreq_data[9:2];
      mul_product <= mreq_data[18:10] * pic_w;
    end
  end

  // The slot at the write pointer is free, so it is written whenever a burst
  // waits, without waiting for the AR handshake. A slot is only seven bits, so
  // the queue shares one gate, open while the offset stage holds a burst, and
  // the slot select stays in the data.
  logic queue_clk;

  clock_gate u_gate_queue (
    .clk(clk),
    .enable(off_valid),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_BURSTS / 2; i++) begin
        queue[i] <= '0;
      end
    end else if (issue) begin
      queue[queue_wr[QUEUE_W-1:1]] <= '{lane: off_lane, entry: off_entry};
    end
  end

  // R PORT
  logic                 second_beat;    // head burst's second beat is due
  logic [2*LANES-1:0]   credit;         // lane k picture p at bit 2k + p
  logic [2*LANES-1:0]   credit_return;
  logic [2*LANES-1:0]   credit_now;
  logic                 accept;
  burst_t               head;
  burst_t               head_after;
  pair_t                after_pair;
  logic                 ready_after_beat;
  logic                 ready_without_beat;
  logic                 r_valid;
  logic [AXI_W-1:0]     r_data;
  logic [1:0]           r_resp;
  burst_t               r_burst;
  logic                 r_beat;

  assign accept = axr_rvalid && axr_rready;
  assign after_pair = queue_rd[0] ? queue[queue_rd[QUEUE_W-1:1] + 1'b1] : queue[queue_rd[QUEUE_W-1:1]];
  assign head = '{lane: queue[queue_rd[QUEUE_W-1:1]].lane, pic: queue_rd[0], entry: queue[queue_rd[QUEUE_W-1:1]].entry};
  assign head_after = '{lane: after_pair.lane, pic: !queue_rd[0], entry: after_pair.entry};
  assign credit_now = credit | credit_return;

  // RREADY is registered, so both outcomes of this edge are worked out from
  // registers and the beat handshake only picks one. A burst queued at this
  // edge is seen one edge later, before its data can arrive.
  assign ready_after_beat = !second_beat || (queue_count > (QUEUE_W + 1)'(1) && credit_now[{head_after.lane, head_after.pic}]);
  assign ready_without_beat = second_beat || (queue_count != '0 && credit_now[{head.lane, head.pic}]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rd <= '0;
      second_beat <= 1'b0;
      credit <= '1;
      credit_return <= '0;
      axr_rready <= 1'b0;
      r_valid <= 1'b0;
      r_data <= '0;
      r_resp <= '0;
      r_burst <= '0;
      r_beat <= 1'b0;
    end else begin
      // CREDITS
      credit_return <= fill_credit;
      credit <= credit_now;
      if (accept && !second_beat) begin
        credit[{head.lane, head.pic}] <= 1'b0;
      end

      axr_rready <= accept ? ready_after_beat : ready_without_beat;

      if (accept) begin
        second_beat <= !second_beat;
      end
      if (accept && second_beat) begin
        queue_rd <= queue_rd + 1'b1;
      end

      // BEAT REGISTER
      r_valid <= accept;
      r_data <= axr_rdata;
      r_resp <= axr_rresp;
      r_burst <= head;
      r_beat <= second_beat;
    end
  end

  // FILL BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_pic <= 1'b0;
      fill_beat <= 1'b0;
      fill_entry <= '0;
      fill_data <= '0;
      rd_error <= 1'b0;
    end else begin
      fill_valid <= r_valid ? LANES'(1) << r_burst.lane : '0;
      fill_pic <= r_burst.pic;
      fill_beat <= r_beat;
      fill_entry <= r_burst.entry;
      fill_data <= r_data;
      rd_error <= r_valid && r_resp != 2'd0;
    end
  end

  // FILL TIMING
  // An accepted beat is at its lane's fill port two edges later, with its data.
  logic [LANES-1:0] accept_lane;
  logic             in_reset;       // keeps the linter from reading the check as a synchronous reset

  assign in_reset = !rst_n;

  assign accept_lane = accept ? LANES'(1) << head.lane : '0;

  assert property (@(posedge clk) disable iff (in_reset)
    fill_valid == $past(accept_lane, 2));

  assert property (@(posedge clk) disable iff (in_reset)
    fill_valid != '0 |-> fill_data == $past(axr_rdata, 2));

endmodule
