`timescale 1ns/1ps
module fourstate_tb;

  // TIMING
  localparam real REF_PERIOD = 37.037;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_RING_CYCLES = 40;       // shortest hold of both resets
  localparam int LOCK_TIMEOUT = 400;           // reference cycles from the release to LOCK
  localparam int RELEASE_TIMEOUT = 32;         // core cycles from LOCK to the core leaving reset
  localparam int IDLE_CYCLES = 600;            // core cycles with idle inputs

  // RING
  localparam logic [3:0] NODE = 4'd5;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [15:0] STATUS_BUSY = 16'h0001;
  localparam logic [15:0] STATUS_LOCK = 16'h0004;
  localparam logic [15:0] STATUS_LOCK_LOST = 16'h0008;

  // CLOCKS AND RESETS
  // The resets start unknown, as at power-up, and fall at 1 ns.
  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  always #(REF_PERIOD / 2.0) ref_clk = !ref_clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  // PORTS
  // Valid inputs are 0 and data inputs unknown. The fabric's ready inputs are
  // unknown too, since an idle AXI slave may hold them at either level.
  logic         syn_valid = 1'b0;
  logic [63:0]  syn_data = 'x;
  logic         res_valid = 1'b0;
  logic [71:0]  res_data = 'x;
  logic         axr_arready = 1'bx;
  logic         axr_rvalid = 1'b0;
  logic [127:0] axr_rdata = 'x;
  logic [1:0]   axr_rresp = 'x;
  logic         axr_rlast = 1'bx;
  logic         axw_awready = 1'bx;
  logic         axw_wready = 1'bx;
  logic         axw_bvalid = 1'b0;
  logic [1:0]   axw_bresp = 'x;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = 'x;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;

  wire          clk_out;
  wire          syn_ready;
  wire          res_ready;
  wire          axr_arvalid;
  wire  [31:0]  axr_araddr;
  wire  [7:0]   axr_arlen;
  wire  [2:0]   axr_arsize;
  wire  [1:0]   axr_arburst;
  wire          axr_rready;
  wire          axw_awvalid;
  wire  [31:0]  axw_awaddr;
  wire  [7:0]   axw_awlen;
  wire  [2:0]   axw_awsize;
  wire  [1:0]   axw_awburst;
  wire          axw_wvalid;
  wire  [127:0] axw_wdata;
  wire  [15:0]  axw_wstrb;
  wire          axw_wlast;
  wire          axw_bready;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [15:0]  scan_out;

  ickworth_mc dut (
    .ref_clk(ref_clk),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .clk_out(clk_out),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .axr_arvalid(axr_arvalid),
    .axr_arready(axr_arready),
    .axr_araddr(axr_araddr),
    .axr_arlen(axr_arlen),
    .axr_arsize(axr_arsize),
    .axr_arburst(axr_arburst),
    .axr_rvalid(axr_rvalid),
    .axr_rready(axr_rready),
    .axr_rdata(axr_rdata),
    .axr_rresp(axr_rresp),
    .axr_rlast(axr_rlast),
    .axw_awvalid(axw_awvalid),
    .axw_awready(axw_awready),
    .axw_awaddr(axw_awaddr),
    .axw_awlen(axw_awlen),
    .axw_awsize(axw_awsize),
    .axw_awburst(axw_awburst),
    .axw_wvalid(axw_wvalid),
    .axw_wready(axw_wready),
    .axw_wdata(axw_wdata),
    .axw_wstrb(axw_wstrb),
    .axw_wlast(axw_wlast),
    .axw_bvalid(axw_bvalid),
    .axw_bready(axw_bready),
    .axw_bresp(axw_bresp),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PHASES
  // IN_RESET: both reset pins low. LOCKING: pins high, core still held in
  // reset. RUNNING: the core is out of reset and every input is idle.
  typedef enum logic [1:0] {POWER_UP, IN_RESET, LOCKING, RUNNING} phase_t;

  phase_t phase = POWER_UP;
  int     faults = 0;
  int     core_samples = 0;
  int     ring_samples = 0;

  // Each fault is printed at its first sighting in a phase and counted after that.
  int faults_seen [string];

  function automatic void fault(string name, string message);
    string key;

    key = {phase.name(), " ", name};
    faults++;
    if (!faults_seen.exists(key)) begin
      faults_seen[key] = 0;
      $error("%0.3f ns, %s: %s", $realtime, phase.name(), message);
    end
    faults_seen[key]++;
  endfunction

  function automatic void report_faults();
    foreach (faults_seen[key]) begin
      $display("fourstate: %s failed at %0d samples", key, faults_seen[key]);
    end
    $fatal(1, "FOURSTATE FAIL: %0d faults", faults);
  endfunction

  function automatic void expect_known(string name, logic value);
    if ($isunknown(value)) begin
      fault(name, $sformatf("%s is %b", name, value));
    end
  endfunction

  function automatic void expect_low(string name, logic value);
    if (value === 1'b1) begin
      fault(name, $sformatf("%s is 1", name));
    end
  endfunction

  function automatic void expect_data(string valid_name, logic valid, string data_name,
                                      logic [175:0] data);
    if (valid !== 1'b0 && $isunknown(data)) begin
      fault(data_name, $sformatf("%s holds unknown bits while %s is %b", data_name, valid_name,
                                 valid));
    end
  endfunction

  // CORE PORT CHECKS
  function automatic void check_core();
    core_samples++;

    expect_known("syn_ready", syn_ready);
    expect_known("res_ready", res_ready);
    expect_known("axr_arvalid", axr_arvalid);
    expect_known("axr_rready", axr_rready);
    expect_known("axw_awvalid", axw_awvalid);
    expect_known("axw_wvalid", axw_wvalid);
    expect_known("axw_wlast", axw_wlast);
    expect_known("axw_bready", axw_bready);
    expect_known("clk_out", clk_out);
    if (scan_out !== 16'd0) begin
      fault("scan_out", $sformatf("scan_out is %b, not 0", scan_out));
    end

    expect_data("axr_arvalid", axr_arvalid, "axr_araddr/arlen/arsize/arburst",
                176'({axr_araddr, axr_arlen, axr_arsize, axr_arburst}));
    expect_data("axw_awvalid", axw_awvalid, "axw_awaddr/awlen/awsize/awburst",
                176'({axw_awaddr, axw_awlen, axw_awsize, axw_awburst}));
    expect_data("axw_wvalid", axw_wvalid, "axw_wdata/wstrb", 176'({axw_wdata, axw_wstrb}));

    // No port accepts and no request leaves while the core is in reset
    if (phase == IN_RESET || phase == LOCKING) begin
      expect_low("syn_ready", syn_ready);
      expect_low("res_ready", res_ready);
      expect_low("axr_rready", axr_rready);
      expect_low("axw_bready", axw_bready);
      expect_low("axr_arvalid", axr_arvalid);
      expect_low("axw_awvalid", axw_awvalid);
      expect_low("axw_wvalid", axw_wvalid);
    end

    // Without a picture the syntax and residual ports stay closed and nothing is requested
    if (phase == RUNNING) begin
      expect_low("syn_ready", syn_ready);
      expect_low("res_ready", res_ready);
      expect_low("axr_arvalid", axr_arvalid);
      expect_low("axw_awvalid", axw_awvalid);
      expect_low("axw_wvalid", axw_wvalid);
    end
  endfunction

  // The core clock is stopped while the PLL is off, so the reference clock
  // paces the checks until the core clock runs.
  always @(negedge ref_clk) begin
    if (phase == IN_RESET || phase == LOCKING) begin
      check_core();
    end
  end

  always @(negedge clk_out) begin
    if (phase == LOCKING || phase == RUNNING) begin
      check_core();
    end
  end

  // RING PORT CHECKS
  // A frame leaves one ring cycle after it arrives, and only then.
  logic ring_frame_in = 1'b0;

  always @(posedge ring_clk) begin
    ring_frame_in <= ring_in_valid;
  end

  always @(negedge ring_clk) begin
    if (phase != POWER_UP) begin
      ring_samples++;
      expect_known("ring_out_valid", ring_out_valid);
      expect_data("ring_out_valid", ring_out_valid, "ring_out_data", 176'(ring_out_data));
      if (ring_out_valid === 1'b1 && !ring_frame_in) begin
        fault("ring_out_valid", "ring_out_valid is 1 with no frame sent in the cycle before");
      end
      if (ring_out_valid === 1'b0 && ring_frame_in) begin
        fault("ring_out_valid", "ring_out_valid is 0 one cycle after a frame was sent");
      end
    end
  end

  // RING READ
  // Frames are driven and responses sampled at the falling edge, half a
  // cycle away from the node's registers.
  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE, 1'b0, 1'b0, 1'b0, 1'b0, address};
    @(negedge ring_clk);
    header = ring_out_data;
    ring_in_data = 16'd0;
    @(negedge ring_clk);
    value = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    if (header !== {NODE, 1'b0, 1'b1, 1'b0, 1'b0, address}) begin
      fault("ring response", $sformatf("ring response header is %h for a read of register %h",
                                       header, address));
    end
  endtask

  // WATCHDOG
  initial begin
    #200us;
    fault("time-out", "time-out at 200 us");
    report_faults();
  end

  // SEQUENCE
  int          hold_cycles;
  int          release_delay;
  int          release_cycles;
  realtime     lock_time;
  realtime     idle_start;
  logic [15:0] status;

  initial begin
    hold_cycles = RESET_RING_CYCLES + $urandom_range(0, 20);
    release_delay = $urandom_range(1, 36);

    // Power-up with both resets asserted
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    phase = IN_RESET;
    repeat (hold_cycles) @(posedge ring_clk);
    #(release_delay);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = LOCKING;
    $display("fourstate: resets held %0d ring cycles, released at %0.3f ns", hold_cycles,
             $realtime);

    // PLL lock and the core's release
    fork
      wait (dut.u_pll.LOCK === 1'b1);
      repeat (LOCK_TIMEOUT) @(posedge ref_clk);
    join_any
    disable fork;
    if (dut.u_pll.LOCK !== 1'b1) begin
      fault("LOCK", $sformatf("no PLL lock within %0d reference cycles of the release",
                              LOCK_TIMEOUT));
      report_faults();
    end
    lock_time = $realtime;

    release_cycles = 0;
    while (dut.u_lane0.rst_n !== 1'b1 && release_cycles < RELEASE_TIMEOUT) begin
      @(negedge clk_out);
      release_cycles++;
    end
    if (dut.u_lane0.rst_n !== 1'b1) begin
      fault("core reset", $sformatf("the core stays in reset %0d core cycles after LOCK",
                                    RELEASE_TIMEOUT));
      report_faults();
    end
    phase = RUNNING;
    $display("fourstate: LOCK at %0.3f ns, core out of reset %0d core cycles later",
             lock_time, release_cycles);

    // Idle inputs
    @(posedge clk_out);
    idle_start = $realtime;
    repeat (IDLE_CYCLES) @(posedge clk_out);
    $display("fourstate: %0d idle core cycles, clk_out period %0.4f ns", IDLE_CYCLES,
             ($realtime - idle_start) / IDLE_CYCLES);

    // Status over the ring
    ring_read(REG_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_LOCK | STATUS_LOCK_LOST)) !== STATUS_LOCK) begin
      fault("STATUS", $sformatf("STATUS reads %h, expected LOCK set and BUSY and LOCK_LOST clear",
                                status));
    end
    repeat (20) @(posedge clk_out);

    if (faults != 0) begin
      report_faults();
    end
    $display("FOURSTATE PASS: %0d core and %0d ring samples, every control output known",
             core_samples, ring_samples);
    $finish;
  end

endmodule
