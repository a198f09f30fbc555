# Sign-off names the mode (func or shift) in SIGNOFF_MODE. The flow runs
# without it, on the functional clocks with scan_en left free, so that the
# shift paths are timed and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period 37.037 [get_ports clk]
} else {
  create_clock -name clk -period 7.482 [get_ports clk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
if {$mode eq "func"} {
  # Shift paths are timed in shift mode only
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Every flop takes its scan input while shifting
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The lane's views are written without drivers, because the timing model
# would otherwise count the driving cell into every arc.
set data_inputs [get_ports -filter "direction == input" {blk_* rsd_* fill_* miss_ready pix_ready rst_n scan_*}]
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
}
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

set_input_delay {*}$lane_clock -max 4.5 [get_ports {blk_valid blk_data[*] rsd_valid rsd_data[*]}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {blk_valid blk_data[*] rsd_valid rsd_data[*]}]
set_output_delay {*}$lane_clock -max 4.5 [get_ports {blk_ready rsd_ready}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {blk_ready rsd_ready}]

set_input_delay {*}$lane_clock -max 4.5 [get_ports {fill_valid fill_pic fill_beat fill_entry[*] fill_data[*] miss_ready pix_ready}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {fill_valid fill_pic fill_beat fill_entry[*] fill_data[*] miss_ready pix_ready}]
set_output_delay {*}$lane_clock -max 4.5 [get_ports {fill_credit[*] miss_valid miss_data[*] pix_valid pix_data[*]}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {fill_credit[*] miss_valid miss_data[*] pix_valid pix_data[*]}]

set_input_delay {*}$lane_clock -max 3.0 [get_ports rst_n]
set_input_delay {*}$lane_clock -min 0.0 [get_ports rst_n]

# SCAN
if {$mode ne "func"} {
  set_input_delay {*}$lane_clock -max 3.0 [get_ports scan_en]
  set_input_delay {*}$lane_clock -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$lane_clock -max 4.5 [get_ports {scan_in[*]}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$lane_clock -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {scan_out[*]}]
