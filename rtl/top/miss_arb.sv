// Round-robin choice of the lanes' misses, with a minimum spacing between two grants to one lane.
module miss_arb
  import mc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        miss_valid,
  output logic [LANES-1:0]        miss_ready,     // one-cycle grant from a register
  input  logic [LANES*MISS_W-1:0] miss_data,

  output logic                    mreq_valid,
  input  logic                    mreq_ready,
  output logic [1:0]              mreq_lane,
  output logic [MISS_W-1:0]       mreq_data
);

  localparam int SPACING_W = $clog2(FILL_SPACING);

  logic [SPACING_W-1:0] spacing [LANES];   // cycles until the lane may be granted again
  logic [1:0]           next_lane;         // round-robin start
  logic [1:0]           granted;
  logic                 take;
  logic                 decide;
  logic                 lane_found;
  logic [1:0]           lane;
  logic [1:0]           candidate;
  logic [LANES-1:0]     eligible;

  always_comb begin
    granted = '0;
    for (int i = 0; i < LANES; i++) begin
      if (miss_ready[i]) begin
        granted = 2'(i);
      end
    end
  end

  assign take = (miss_valid & miss_ready) != '0;

  // A grant is given only while none is out and the request register will be
  // empty, so the granted word always has a place at the next edge.
  assign decide = miss_ready == '0 && (!mreq_valid || mreq_ready);

  // A spacing count of 1 reaches 0 at this edge, before the granted transfer
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      eligible[i] = miss_valid[i] && spacing[i] <= SPACING_W'(1);
    end
  end

  always_comb begin
    lane_found = 1'b0;
    lane = next_lane;
    for (int i = 0; i < LANES; i++) begin
      candidate = next_lane + 2'(i);
      if (!lane_found && eligible[candidate]) begin
        lane_found = 1'b1;
        lane = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        spacing[i] <= '0;
      end
      next_lane <= '0;
      miss_ready <= '0;
      mreq_valid <= 1'b0;
      mreq_lane <= '0;
      mreq_data <= '0;
    end else begin
      // SPACING
      for (int i = 0; i < LANES; i++) begin
        if (miss_valid[i] && miss_ready[i]) begin
          spacing[i] <= SPACING_W'(FILL_SPACING - 1);
        end else if (spacing[i] != '0) begin
          spacing[i] <= spacing[i] - SPACING_W'(1);
        end
      end

      // GRANT
      miss_ready <= '0;
      if (decide && lane_found) begin
        miss_ready <= LANES'(1) << lane;
      end

      // REQUEST REGISTER
      if (mreq_valid && mreq_ready) begin
        mreq_valid <= 1'b0;
      end
      if (take) begin
        mreq_valid <= 1'b1;
        mreq_lane <= granted;
        mreq_data <= miss_data[MISS_W * granted +: MISS_W];
        next_lane <= granted + 2'd1;
      end
    end
  end

  // FILL SPACING
  // A grant finds its lane's count at 0 and restarts it, so two grants to one
  // lane are FILL_SPACING edges apart at least. The checks are disabled through
  // a copy of the reset, which the linter would otherwise take for a
  // synchronous use of an asynchronous reset.
  logic in_reset;

  assign in_reset = !rst_n;

  for (genvar i = 0; i < LANES; i++) begin : g_spacing
    assert property (@(posedge clk) disable iff (in_reset)
      (miss_valid[i] && miss_ready[i]) |-> spacing[i] == '0);
    assert property (@(posedge clk) disable iff (in_reset)
      (miss_valid[i] && miss_ready[i]) |=> spacing[i] == SPACING_W'(FILL_SPACING - 1));
  end

endmodule
