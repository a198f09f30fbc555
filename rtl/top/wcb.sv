// Write-combining buffer of 32 tile slots, eight words each.
module wcb (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,           // slot * 8 + word
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data            // one cycle after rd_en
);

  sram_2p_256x32 u_ram (
    .clk(clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

endmodule
