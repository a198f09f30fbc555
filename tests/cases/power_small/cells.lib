library (small) {
  cell (buf) {
    area : 5.0;
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (dff) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (icg) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (lane) {
    pin (clk) { direction : input; }
    bus (pix) { bus_type : word; direction : output; }
  }
}
