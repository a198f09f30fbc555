// Splits each macroblock into six block descriptors and sends each to a lane with space.
module blk_dispatch
  import mc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             mbv_valid,
  output logic             mbv_ready,
  input  logic [127:0]     mbv_mv,
  input  logic [5:0]       mbv_cbp,
  input  logic             mbv_first,
  input  logic [6:0]       mbv_x,
  input  logic [6:0]       mbv_y,

  input  logic [7:0]       pic_w,
  input  logic [7:0]       pic_h,

  output logic [LANES-1:0] blk_valid,
  input  logic [LANES-1:0] blk_ready,
  output logic [BLK_W-1:0] blk_data,

  output logic             rl_valid,
  input  logic             rl_ready,
  output logic [1:0]       rl_lane
);

  logic         release_mb;       // last block loaded, macroblock handed back
  logic [2:0]   index;            // 0 to 3 luma, 4 Cb, 5 Cr

  logic [1:0]   next_lane;        // round-robin start
  logic         lane_found;
  logic [1:0]   lane;
  logic [1:0]   candidate;

  logic         luma;
  logic         coded;
  logic         load;
  logic [1:0]   plane;
  logic [7:0]   block_x;
  logic [7:0]   block_y;
  logic [127:0] vectors;
  logic         picture_start;    // first block of the picture
  logic [LANES-1:0] lanes_started;  // lanes that had a block of this picture
  logic         lane_first;       // first block of the picture in its lane
  logic         descriptor_clk;

  // mv_pred holds the macroblock until its last block is loaded, so it is read
  // in place and released one cycle later.
  assign mbv_ready = release_mb;

  // LANE CHOICE
  always_comb begin
    lane_found = 1'b0;
    lane = next_lane;
    for (int i = 0; i < LANES; i++) begin
      candidate = next_lane + 2'(i);
      if (!lane_found && blk_ready[candidate]) begin
        lane_found = 1'b1;
        lane = candidate;
      end
    end
  end

  // DESCRIPTOR
  assign luma = !index[2];
  assign coded = mbv_cbp[index];

  always_comb begin
    if (luma) begin
      plane = PLANE_Y;
      block_x = {mbv_x, index[0]};
      block_y = {mbv_y, index[1]};
      vectors = {4{mbv_mv[32 * index[1:0] +: 32]}};
    end else begin
      plane = index[0] ? PLANE_CR : PLANE_CB;
      block_x = {1'b0, mbv_x};
      block_y = {1'b0, mbv_y};
      vectors = mbv_mv;
    end
  end

  // Every lane clears its tags at its own first block of a picture, since a lane
  // that got no early block would otherwise keep the last picture's lines.
  assign picture_start = mbv_first && index == 3'd0;
  assign lane_first = picture_start || !lanes_started[lane];

  // A new descriptor is loaded only while none is waiting, so every lane's ready
  // already reflects the last transfer. The coded flag also needs the residual
  // route entry to be free, and both leave together.
  assign load = mbv_valid && !release_mb && blk_valid == '0 && lane_found && (!coded || !rl_valid || rl_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_mb <= 1'b0;
      index <= '0;
      next_lane <= '0;
      blk_valid <= '0;
      rl_valid <= 1'b0;
      rl_lane <= '0;
      lanes_started <= '0;
    end else begin
      release_mb <= 1'b0;

      if (rl_valid && rl_ready) begin
        rl_valid <= 1'b0;
      end

      if ((blk_valid & blk_ready) != '0) begin
        blk_valid <= '0;
      end

      if (load) begin
        blk_valid <= LANES'(1) << lane;
        if (picture_start) begin
          lanes_started <= LANES'(1) << lane;
        end else begin
          lanes_started <= lanes_started | (LANES'(1) << lane);
        end
        next_lane <= lane + 2'd1;
        if (coded) begin
          rl_valid <= 1'b1;
          rl_lane <= lane;
        end
        if (index == 3'd5) begin
          release_mb <= 1'b1;
          index <= '0;
        end else begin
          index <= index + 3'd1;
        end
      end
    end
  end

  // DESCRIPTOR REGISTER
  // The gate opens while a macroblock waits and no descriptor does. The lane
  // choice and the residual route, which take more logic, stay in the data.
  clock_gate u_gate_descriptor (
    .clk(clk),
    .enable(mbv_valid && !release_mb && blk_valid == '0),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_data <= '0;
    end else if (load) begin
      blk_data <= {vectors, lane_first, coded, pic_h, pic_w, block_y, block_x, plane};
    end
  end

endmodule
