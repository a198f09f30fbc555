// Clock gate at the lane's clock root, closed while the lane holds no work.
module idle_gate (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Lane port valids, straight from the pins
  input  logic       blk_valid,
  input  logic       rsd_valid,
  input  logic       fill_valid,

  // Work that each unit holds after this edge
  input  logic [6:0] unit_busy,

  output logic       lane_clk
);

  logic busy;
  logic enable;

  // A transfer offered in this cycle opens the gate for the edge that takes it. The gate stays
  // open in reset so that the asynchronous reset and the first edge after it reach every register.
  assign enable = busy | blk_valid | rsd_valid | fill_valid | ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // BUSY
  // Resets to 1 so that the first edge after reset sets the ready registers, and then falls by
  // itself in an idle lane
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= |unit_busy;
    end
  end

endmodule
