// Background-picture cache, one 256x32 SRAM that reads in read slots and writes in write slots.
module cache_bg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [7:0] addr;

  // Reads and writes use alternate slots, so the write enable alone selects the address
  assign addr = write_en ? write_addr : read_addr;

  sram_1p_256x32 u_ram (
    .clk(clk),
    .en(read_en | write_en),
    .we(write_en),
    .addr(addr),
    .wdata(write_data),
    .rdata(read_data)
  );

  // CHECKS
  slot_conflict: assert property (@(posedge clk) disable iff (!rst_n) !(read_en && write_en));

endmodule
