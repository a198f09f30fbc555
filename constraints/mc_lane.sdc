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

# The budgets stand in a table beside these constraints. The flow reads a
# copy of this file from its results folder, so there the table is looked for
# beside the original.
set budget_table [file join [file dirname [info script]] mc_lane_budgets.tcl]
if {![file exists $budget_table] && [info exists ::env(SDC_FILE)]} {
  set budget_table [file join [file dirname $::env(SDC_FILE)] mc_lane_budgets.tcl]
}
source $budget_table

proc set_lane_budget {interface clock} {
  dict for {direction budget} [set ::lane_budget::$interface] {
    set ports [get_ports [dict get $budget ports]]
    set_${direction}_delay {*}$clock -max [dict get $budget max] $ports
    set_${direction}_delay {*}$clock -min [dict get $budget min] $ports
  }
}

foreach interface {blk blk_data rsd rsd_data fill fill_data fill_credit miss miss_data pix pix_data rst_n} {
  set_lane_budget $interface $lane_clock
}

# SCAN
if {$mode ne "func"} {
  set_lane_budget scan_en $lane_clock
}
set_lane_budget scan_in $lane_clock
set_lane_budget scan_out $lane_clock
