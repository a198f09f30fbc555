// Residual rows of the lane's current coded block.
module rsd_fifo
  import mc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lane port
  input  logic             rsd_valid,
  output logic             rsd_ready,
  input  logic [RSD_W-1:0] rsd_data,

  // Read side, data combinational from the row address
  input  logic [2:0]       read_row,
  output logic [RSD_W-1:0] read_data,
  output logic [3:0]       row_count,    // rows of the block held, 0 to 8
  input  logic             release_block, // frees all rows for the next block
  output logic             busy_next      // a row is held after this edge
);

  localparam int ROWS = 8;

  logic             accept;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [ROWS-1:0]  row_clk;
  logic [RSD_W-1:0] rows [ROWS];

  // ROW COUNT
  // The port's ready comes from a register, so it is computed from the count of
  // the next cycle. Rows of the next block wait until the block is released.
  assign accept = rsd_valid && rsd_ready;

  always_comb begin
    if (release_block) begin
      count_next = 4'd0;
    end else begin
      count_next = count + {3'd0, accept};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      rsd_ready <= 1'b0;
    end else begin
      count <= count_next;
      rsd_ready <= (count_next < 4'(ROWS));
    end
  end

  assign row_count = count;
  assign busy_next = (count_next != 4'd0);

  // ROW STORAGE
  // The port data go straight into the addressed row, whose clock runs only for
  // that transfer.
  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    logic [RSD_W-1:0] row;

    clock_gate u_gate (
      .clk(clk),
      .enable(accept && (count == 4'(r))),
      .test_enable(scan_en),
      .gated_clk(row_clk[r])
    );

    always_ff @(posedge row_clk[r] or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= rsd_data;
      end
    end

    assign rows[r] = row;
  end

  assign read_data = rows[read_row];

  // CHECKS
  logic in_reset;

  assign in_reset = !rst_n;

  release_full : assert property (@(posedge clk) disable iff (in_reset)
    !release_block || (count == 4'(ROWS)));

endmodule
