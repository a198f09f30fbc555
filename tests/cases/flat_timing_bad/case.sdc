# CLOCKS
create_clock -name core_clk -period 7.482 [get_pins u_pll/CLKOUT]
create_generated_clock -name clk_out -source [get_pins u_pll/CLKOUT] -master_clock core_clk -divide_by 1 [get_ports clk_out]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_input_delay -clock core_clk -max 3.0 [get_ports in_data]
# The port registers sit about 0.8 ns down the tree.
set_input_delay -clock core_clk -min 1.0 [get_ports in_data]
set_output_delay -clock core_clk -max 3.0 [get_ports out_data]
set_output_delay -clock core_clk -min 0.0 [get_ports out_data]

# RESET
# Released through a synchronizer outside this case, so only its bound is timed.
set_max_delay 7.482 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
