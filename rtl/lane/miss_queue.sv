// Misses of the lane waiting for the arbiter, with a registered output port.
module miss_queue
  import mc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic [MISS_W-1:0] push_data,
  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [MISS_W-1:0] miss_data
);

  localparam int DEPTH = LANE_MISSES;

  logic [MISS_W-1:0] store [DEPTH];
  logic [2:0]        head;
  logic [2:0]        tail;
  logic [3:0]        count;
  logic              pop;

  // A miss always passes through the store, so that miss_ready reaches only the output side
  assign pop = (~miss_valid | miss_ready) & (count != 4'd0);

  // STORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        store[k] <= '0;
      end
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        store[tail] <= push_data;
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_data <= '0;
    end else if (pop) begin
      miss_valid <= 1'b1;
      miss_data <= store[head];
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  // CHECKS
  queue_overrun: assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 4'(DEPTH));

endmodule
