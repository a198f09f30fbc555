// Distance-rule choice of one motion-vector prediction from neighbours A, B and C.
module mv_median (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] a,             // held from in_valid until out_valid
  input  logic [31:0] b,
  input  logic [31:0] c,

  output logic        out_valid,     // three cycles after in_valid
  output logic [31:0] pred           // valid with out_valid
);

  logic [2:0]  stage_valid;
  logic [15:0] dist_ab_x;
  logic [15:0] dist_ab_y;
  logic [15:0] dist_bc_x;
  logic [15:0] dist_bc_y;
  logic [15:0] dist_ca_x;
  logic [15:0] dist_ca_y;
  logic [16:0] v_ab;
  logic [16:0] v_bc;
  logic [16:0] v_ca;
  logic        ab_median;
  logic        bc_median;
  logic        pick_c;
  logic        pick_a;

  // Absolute difference of two signed components: both subtractions run in
  // parallel and the non-negative one is kept.
  function automatic logic [15:0] distance(input logic [15:0] p, input logic [15:0] q);
    logic [16:0] p_minus_q;
    logic [16:0] q_minus_p;
    p_minus_q = {p[15], p} - {q[15], q};
    q_minus_p = {q[15], q} - {p[15], p};
    distance = p_minus_q[16] ? q_minus_p[15:0] : p_minus_q[15:0];
  endfunction

  // A value is the median of three exactly when it lies between the other two
  assign ab_median = ((v_ab <= v_bc) && (v_ab >= v_ca)) || ((v_ab >= v_bc) && (v_ab <= v_ca));
  assign bc_median = ((v_bc <= v_ab) && (v_bc >= v_ca)) || ((v_bc >= v_ab) && (v_bc <= v_ca));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      dist_ab_x <= '0;
      dist_ab_y <= '0;
      dist_bc_x <= '0;
      dist_bc_y <= '0;
      dist_ca_x <= '0;
      dist_ca_y <= '0;
      v_ab <= '0;
      v_bc <= '0;
      v_ca <= '0;
      pick_c <= 1'b0;
      pick_a <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};

      // COMPONENT DISTANCES
      dist_ab_x <= distance(a[15:0], b[15:0]);
      dist_ab_y <= distance(a[31:16], b[31:16]);
      dist_bc_x <= distance(b[15:0], c[15:0]);
      dist_bc_y <= distance(b[31:16], c[31:16]);
      dist_ca_x <= distance(c[15:0], a[15:0]);
      dist_ca_y <= distance(c[31:16], a[31:16]);

      // VECTOR DISTANCES
      v_ab <= {1'b0, dist_ab_x} + {1'b0, dist_ab_y};
      v_bc <= {1'b0, dist_bc_x} + {1'b0, dist_bc_y};
      v_ca <= {1'b0, dist_ca_x} + {1'b0, dist_ca_y};

      // CHOICE
      pick_c <= ab_median;
      pick_a <= !ab_median && bc_median;
    end
  end

  // The inputs are still held, so only the choice is registered
  assign out_valid = stage_valid[2];
  assign pred = pick_c ? c : (pick_a ? a : b);

endmodule
