// Residual port: sends the eight rows of each coded block to the lane that holds the block.
module res_route
  import mc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             res_valid,
  output logic             res_ready,
  input  logic [RSD_W-1:0] res_data,

  input  logic             pic_busy,

  input  logic             rl_valid,
  output logic             rl_ready,
  input  logic [1:0]       rl_lane,

  output logic [LANES-1:0] rsd_valid,
  input  logic [LANES-1:0] rsd_ready,
  output logic [RSD_W-1:0] rsd_data
);

  localparam int ROUTE_DEPTH = 8;

  // ROUTE QUEUE
  logic [1:0] route_lane [ROUTE_DEPTH];
  logic [2:0] route_wr;
  logic [2:0] route_rd;
  logic [3:0] route_count;
  logic       route_push;
  logic       route_pop;
  logic [3:0] route_count_next;

  // PORT REGISTER
  logic             word_valid;
  logic [RSD_W-1:0] word_data;
  logic [2:0]       row;          // row of the head block
  logic             move;
  logic             take;
  logic             word_clk;
  logic             lane_clk;

  assign rl_ready = route_count != 4'(ROUTE_DEPTH);
  assign route_push = rl_valid && rl_ready;

  // A row moves on to the lane register once that is free, and the block's
  // route entry is dropped with its eighth row.
  assign take = res_valid && res_ready;
  assign move = word_valid && (rsd_valid == '0 || (rsd_valid & rsd_ready) != '0);
  assign route_pop = move && row == 3'd7;
  assign route_count_next = route_count + 4'(route_push) - 4'(route_pop);

  always_ff @(posedge clk) begin
    if (route_push) begin
      route_lane[route_wr] <= rl_lane;
    end
  end

  // Ready is never high two cycles running, so it depends on no port input and the
  // port register is free whenever a row arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_wr <= '0;
      route_rd <= '0;
      route_count <= '0;
      res_ready <= 1'b0;
      word_valid <= 1'b0;
      row <= '0;
      rsd_valid <= '0;
    end else begin
      if (route_push) begin
        route_wr <= route_wr + 3'd1;
      end
      if (route_pop) begin
        route_rd <= route_rd + 3'd1;
      end
      route_count <= route_count_next;

      res_ready <= !res_ready && (!word_valid || move) && pic_busy && route_count_next != '0;

      if (take) begin
        word_valid <= 1'b1;
      end else if (move) begin
        word_valid <= 1'b0;
      end

      // LANE REGISTER
      if ((rsd_valid & rsd_ready) != '0) begin
        rsd_valid <= '0;
      end
      if (move) begin
        rsd_valid <= LANES'(1) << route_lane[route_rd];
        row <= row + 3'd1;
      end
    end
  end

  // ROW DATA
  clock_gate u_gate_word (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  clock_gate u_gate_lane_data (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= res_data;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsd_data <= '0;
    end else begin
      rsd_data <= word_data;
    end
  end

endmodule
