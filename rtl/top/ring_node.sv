// Register ring node that answers the frames addressed to this subsystem in place.
module ring_node
  import mc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        reg_wr,
  output logic        reg_rd,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,       // combinational from reg_addr
  input  logic        reg_known
);

  logic       header_ours;
  logic       data_cycle;              // the previous frame was a header
  logic       data_ours;               // the previous frame was a request header for this node
  logic       write_q;
  logic [7:0] addr_q;

  // HEADER DECODE
  // Every transaction that passes is framed, not only those of this node, so
  // that another node's data frame is never taken for a header. A frame in the
  // data cycle is data, even when it looks like a header.
  assign header_ours = ring_in_valid
                    && !data_cycle
                    && ring_in_data[15:12] == RING_NODE
                    && !ring_in_data[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_cycle <= 1'b0;
      data_ours <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 8'd0;
    end else begin
      data_cycle <= ring_in_valid && !data_cycle;
      data_ours <= header_ours;
      if (header_ours) begin
        write_q <= ring_in_data[11];
        addr_q <= ring_in_data[7:0];
      end
    end
  end

  // REGISTER ACCESS
  // The header's own address selects reg_known, the stored one selects the data.
  assign reg_addr = data_ours ? addr_q : ring_in_data[7:0];
  assign reg_wdata = ring_in_data;
  assign reg_wr = data_ours && ring_in_valid && write_q;
  assign reg_rd = data_ours && ring_in_valid && !write_q;

  // ONE-CYCLE PASS-THROUGH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (header_ours) begin
        ring_out_data <= {ring_in_data[15:11], 1'b1, !reg_known, ring_in_data[8:0]};
      end else if (reg_rd) begin
        ring_out_data <= reg_rdata;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
