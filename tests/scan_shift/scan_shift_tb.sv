`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 18.5185;  // ref_clk, 27 MHz

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string sdf_file;

  always #HALF_PERIOD shift_clock = ~shift_clock;

  // Shift mode: test clocks on ref_clk, resets held inactive, other inputs left open
`ifdef SCAN_TOP
  ickworth_mc dut (
    .ref_clk(shift_clock),
    .ring_clk(1'b0),
    .test_mode(1'b1),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mc_lane dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Each pattern word goes in before a rising edge, and scan_out is read at
  // the falling edge after it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: +cycles=N (1 to %0d) is needed", MAX_CYCLES);
    end
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "scan_shift_tb: +pattern=FILE is needed");
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      if (cycle > 0) begin
        $display("SHIFT %0d %b", cycle - 1, scan_out);
      end
      scan_in = pattern[cycle];
    end
    @(negedge shift_clock);
    $display("SHIFT %0d %b", cycles - 1, scan_out);
    $display("SCAN SHIFT END");
    $finish;
  end

endmodule
