// Behavioural stand-in for the kit's clock gate cell with a latch open while the clock is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // An unknown clock makes the latch unknown unless it already holds its input
  always_latch begin
    if (CLK === 1'b0) begin
      enable <= GATE | SCE;
    end else if (CLK !== 1'b1 && enable !== (GATE | SCE)) begin
      enable <= 1'bx;
    end
  end

  assign GCLK = CLK & enable;

endmodule
