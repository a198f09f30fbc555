# Sign-off names the mode (func or shift) in SIGNOFF_MODE. The flow runs
# without it, on the functional clocks with scan_en left free, so that the
# shift paths are timed and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
create_clock -name core_clk -period 7.482 [get_pins u_pll/CLKOUT]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name ref_clk -period 37.037 [get_ports ref_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# In shift both test clock muxes pass ref_clk, so clk_out forwards it.
if {$mode eq "shift"} {
  create_generated_clock -name clk_out -source [get_ports ref_clk] -master_clock ref_clk -divide_by 1 [get_ports clk_out]
} else {
  create_generated_clock -name clk_out -source [get_pins u_pll/CLKOUT] -master_clock core_clk -divide_by 1 [get_ports clk_out]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
if {$mode eq "shift"} {
  # Scan shift, with both test clock muxes on ref_clk and the PLL off
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional clocks from the PLL; test_mode is static in operation
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Shift paths are timed in shift mode only
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Every flop takes its scan input while shifting
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
  set core_side [at_mean_arrival ref_clk]
  set ring_side $core_side
} else {
  set core_side [at_mean_arrival core_clk]
  set ring_side [at_mean_arrival ring_clk]
}

set_input_delay {*}$core_side -max 3.4 [get_ports {syn_valid syn_data[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {syn_valid syn_data[*]}]
set_output_delay {*}$core_side -max 3.4 [get_ports syn_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports syn_ready]

set_input_delay {*}$core_side -max 3.0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_side -max 3.0 [get_ports res_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports res_ready]

set axi_inputs [get_ports -filter "direction == input" {axr_* axw_*}]
set axi_outputs [get_ports -filter "direction == output" {axr_* axw_*}]
set_input_delay {*}$core_side -max 4.1 $axi_inputs
set_input_delay {*}$core_side -min 0.0 $axi_inputs
set_output_delay {*}$core_side -max 4.1 $axi_outputs
set_output_delay {*}$core_side -min 0.0 $axi_outputs

set_input_delay {*}$ring_side -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_side -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# scan_en must reach the lanes' pins within their own 3.0 ns budget, which
# leaves the top's tree 2.0 ns behind the port.
if {$mode ne "func"} {
  set_input_delay {*}$core_side -max 1.0 [get_ports scan_en]
  set_input_delay {*}$core_side -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$core_side -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[*]}]
if {$mode ne "shift"} {
  # Outside shift the scan inputs are timed against core_clk. The ring flops
  # that head the chains take scan data only in shift, where both domains run
  # on ref_clk and shift mode times them; here one ring period bounds them.
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}] -to [get_clocks ring_clk]
  # Hold has no meaning for a bounded crossing
  set_false_path -hold -from [get_ports {scan_en scan_in[*]}] -to [get_clocks ring_clk]
}

# RESETS
# Both resets assert asynchronously and are released through their own
# synchronizers. A bound of one core period keeps the assertion fast and
# timed, and a removal check at the port means nothing. In shift the
# synchronizers are bypassed and the ring reset reaches its flops directly,
# while the tester holds it still, so the bound there is one ref_clk period.
if {$mode eq "shift"} {
  set reset_bound 37.037
} else {
  set reset_bound 7.482
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Removal at an asynchronous reset pin has no meaning
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
if {$mode eq "shift"} {
  # The core reset is held released while the chains shift, as the scan shift
  # simulation holds it, because through the bypassed synchronizer it would
  # clear every core flop and the lanes at once. The lanes' views check their
  # rst_n as setup and hold, and a bound from the port alone leaves that hold
  # check with no path.
  set_case_analysis 1 [get_ports core_rst_n]
}

# CROSSINGS
# Every single-bit crossing (start request and acknowledge, status, PLL lock)
# enters its domain through the first stage of a two-flop synchronizer. The
# bound keeps each within one core period, and hold has no meaning there.
# Their hold checks are dropped by the clock-pair and port exceptions below
# and above, so a synchronizer fed from its own domain keeps its hold check.
set synchronizer_inputs [get_pins -hierarchical {*.stage1*/D}]
set_max_delay 7.482 -ignore_clock_latency -to $synchronizer_inputs

# LOCK also clears the core's lock synchronizer at once, even with the PLL
# clock stopped, so its paths to the clear pins are bounded the same way.
set_max_delay 7.482 -ignore_clock_latency -through [get_pins u_pll/LOCK]
# LOCK lands only on synchronizer stages and their clears
set_false_path -hold -through [get_pins u_pll/LOCK]

# The only other paths from the ring domain into the core are the picture
# settings, which the core copies only after the start request has passed its
# synchronizer and which stay still until the acknowledge returns, and the scan
# lockup latches, which shift only while both domains run on ref_clk. Both are
# bounded like the request itself.
set_max_delay 7.482 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning for a bounded crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# From the core into the ring domain there are the status synchronizers,
# bounded above, and the scan connections into the ring flops that head the
# chains, which carry data only in shift. One ring period bounds the latter.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning for a bounded crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# PLL CONTROLS
# EN and the dividers come from ring registers and are sampled by the PLL on
# REF. The ring node writes PLL_DIV only while EN is 0 and sets EN four ring
# cycles after the dividers, so every change is settled within one ring period
# and no hold check applies.
set pll_controls [get_pins {u_pll/EN u_pll/DIVR[*] u_pll/DIVF[*] u_pll/DIVQ[*]}]
set_max_delay 40.0 -ignore_clock_latency -to $pll_controls
if {$mode ne "shift"} {
  # The controls are static while the PLL samples them
  set_false_path -hold -to $pll_controls
}
