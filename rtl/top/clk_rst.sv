// Test clock selection, reset synchronizers and the PLL enable and lock paths.
module clk_rst (
  input  logic ref_clk,
  input  logic ring_clk,
  input  logic pll_clk,                  // PLL output
  input  logic pll_lock,                 // PLL lock, asynchronous
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic pll_en,                   // PLL_CTRL.EN

  output logic core_clk,
  output logic ring_clk_int,
  output logic core_rst_n_sync,
  output logic ring_rst_n_sync,
  output logic pll_rst_n_sync,           // both resets together, ring domain
  output logic joint_rst_n_core,         // both resets together, core domain
  output logic pll_en_pin,
  output logic lock_ring,                // lock in the ring domain
  output logic lock_lost                 // core domain, a lost lock holds the core in reset
);

  // TEST CLOCK SELECTION
  clock_mux u_core_clock_mux (
    .clk0(pll_clk),
    .clk1(ref_clk),
    .select(test_mode),
    .clk(core_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(ref_clk),
    .select(test_mode),
    .clk(ring_clk_int)
  );

  // CORE RESET
  // A low LOCK clears lock_core at once, even with the PLL clock stopped, and
  // with it the core reset. The core leaves reset two cycles after lock_core
  // rises. Once lock has been lost, lock_lost keeps the core in reset until
  // core_rst_n is pulsed. In test mode every clear comes from the pin.
  logic pin_released;
  logic lock_clear_n;
  logic lock_core;
  logic lock_state_clear_n;
  logic locked;
  logic core_clear_n;
  logic core_released;

  sync_2ff u_core_pin_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(1'b1),
    .q(pin_released)
  );

  assign lock_clear_n = core_rst_n & (pll_lock | test_mode);

  sync_2ff u_lock_core_sync (
    .clk(core_clk),
    .rst_n(lock_clear_n),
    .d(1'b1),
    .q(lock_core)
  );

  assign lock_state_clear_n = test_mode ? core_rst_n : pin_released;

  always_ff @(posedge core_clk or negedge lock_state_clear_n) begin
    if (!lock_state_clear_n) begin
      locked <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      if (lock_core) begin
        locked <= 1'b1;
      end
      if (locked && !lock_core) begin
        lock_lost <= 1'b1;
      end
    end
  end

  assign core_clear_n = test_mode ? core_rst_n : (pin_released & lock_core);

  sync_2ff u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_clear_n),
    .d(!lock_lost),
    .q(core_released)
  );

  assign core_rst_n_sync = test_mode ? core_rst_n : core_released;

  // RING RESET
  logic ring_released;

  sync_2ff u_ring_reset_sync (
    .clk(ring_clk_int),
    .rst_n(ring_rst_n),
    .d(1'b1),
    .q(ring_released)
  );

  assign ring_rst_n_sync = test_mode ? ring_rst_n : ring_released;

  // JOINT RESET
  // Low only while both reset pins are low.
  logic joint_rst_n;
  logic joint_ring_released;
  logic joint_core_released;

  assign joint_rst_n = ring_rst_n | core_rst_n;

  sync_2ff u_joint_ring_sync (
    .clk(ring_clk_int),
    .rst_n(joint_rst_n),
    .d(1'b1),
    .q(joint_ring_released)
  );

  sync_2ff u_joint_core_sync (
    .clk(core_clk),
    .rst_n(joint_rst_n),
    .d(1'b1),
    .q(joint_core_released)
  );

  assign pll_rst_n_sync = test_mode ? joint_rst_n : joint_ring_released;
  assign joint_rst_n_core = test_mode ? joint_rst_n : joint_core_released;

  // PLL ENABLE AND LOCK STATUS
  // Scan shift moves the divider flops, so EN is held low in test mode.
  assign pll_en_pin = pll_en & ~test_mode;

  sync_2ff u_lock_ring_sync (
    .clk(ring_clk_int),
    .rst_n(ring_rst_n_sync),
    .d(pll_lock),
    .q(lock_ring)
  );

endmodule
