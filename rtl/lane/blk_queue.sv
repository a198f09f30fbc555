// Two-entry queue of block descriptors at the lane's north port.
module blk_queue
  import mc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             blk_valid,
  output logic             blk_ready,
  input  logic [BLK_W-1:0] blk_data,
  output logic             desc_valid,
  input  logic             desc_take,
  output logic [BLK_W-1:0] desc_data,
  output logic             busy_next     // a descriptor is held after this edge
);

  logic [BLK_W-1:0] head;
  logic [BLK_W-1:0] tail;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = blk_valid & blk_ready;
  assign pop = desc_take & desc_valid;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // STORAGE
  // A port word goes to the head when the queue is empty or its head leaves, else to the tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (pop && count == 2'd2) begin
        head <= tail;
      end else if (push && (count == 2'd0 || pop)) begin
        head <= blk_data;
      end
      if (push && count == 2'd1 && !pop) begin
        tail <= blk_data;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      blk_ready <= 1'b0;
    end else begin
      count <= count_next;
      blk_ready <= (count_next != 2'd2);
    end
  end

  assign desc_valid = (count != 2'd0);
  assign desc_data = head;
  assign busy_next = (count_next != 2'd0);

endmodule
