// Clock PLL, a black box here: the mixed-signal macro takes its place at layout.
(* blackbox *)
module mc_pll (
  input  logic       REF,
  input  logic       EN,
  input  logic [4:0] DIVR,
  input  logic [7:0] DIVF,
  input  logic [2:0] DIVQ,
  output logic       CLKOUT,
  output logic       LOCK
);

endmodule
