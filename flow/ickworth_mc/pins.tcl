set south_strip 336.42     ;# as in macros.tcl
set channel 39.84          ;# as in macros.tcl
set pll_clearance 240.0    ;# PLL, its margin and its keep-out from the east edge

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set lane_width [expr {[[[ord::get_db] findMaster mc_lane] getWidth] / double($dbu)}]

# The west pins take the south strip's part of the west edge, beside the AXI
# masters and the ring node. The lanes reach the north edge, so the syntax
# and residual pins stand over the channels, whose wires run straight down
# them: syntax over the channel between lanes 2 and 3, beside the motion
# vector predictor, and residuals over the one between lanes 1 and 2. Test
# pins are at the west end of the south edge and the PLL reference at its
# east end.
proc channel_span {k} {
  upvar lane_width lane_width channel channel
  set x [expr {($k + 1) * $lane_width + $k * $channel}]
  return $x-[expr {$x + $channel}]
}
set_io_pin_constraint -region left:0-$south_strip -pin_names [port_names {axr_* axw_* ring_* core_rst_n clk_out}]
set_io_pin_constraint -region top:[channel_span 2] -pin_names [port_names syn_*]
set_io_pin_constraint -region top:[channel_span 1] -pin_names [port_names res_*]
set_io_pin_constraint -region bottom:5-110 -pin_names [port_names {test_mode scan_*}]
set_io_pin_constraint -region bottom:[expr {$width - $pll_clearance - 25}]-[expr {$width - $pll_clearance - 5}] -pin_names ref_clk
