// Behavioural stand-in for the kit's two-input multiplexer cell.
module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  // An unknown select gives the inputs' common value, or X where they differ
  assign X = S ? A1 : A0;

endmodule
