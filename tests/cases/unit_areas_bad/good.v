module top(clk, d, q, q2);
  input clk;
  input d;
  output q;
  output q2;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire \u_front.state ;
  sg13g2_dfrbpq_1 \u_front.state_reg  (
    .CLK(clk),
    .D(n1),
    .Q(\u_front.state )
  );
  sg13g2_nand2_1 _1_ (
    .A(n2),
    .B(\u_front.state ),
    .Y(n1)
  );
  sg13g2_inv_1 _2_ (
    .A(d),
    .Y(n2)
  );
  sg13g2_dfrbpq_1 \u_back.out_reg  (
    .CLK(clk),
    .D(n3),
    .Q(q)
  );
  sg13g2_inv_1 _3_ (
    .A(\u_front.state ),
    .Y(n3)
  );
  sg13g2_buf_1 _4_ (
    .A(d),
    .X(q2)
  );
  sg13g2_tiehi _5_ (
    .L_HI(n4)
  );
  RAMX \u_front.u_ram  (
    .CLK(clk),
    .ADDR({ \u_front.state , n4, 1'b0 })
  );
endmodule
