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
