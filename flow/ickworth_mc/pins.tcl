set south_strip 272.16    ;# as in macros.tcl
set pll_clearance 270.0    ;# PLL, its margin and its keep-out from the east edge

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# The row store stands at the west end of the north edge (macros.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
    set store_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set north_start [expr {$store_width + 40}]
set north_middle [expr {($north_start + $width - 100) / 2}]

# AXI, ring, core reset and clk_out take the south strip's part of the west
# edge. Syntax and then residual pins follow the row store along the north
# edge. Test pins sit at the west end of the south edge and the PLL reference
# at its east end.
set_io_pin_constraint -region left:0-$south_strip -pin_names [port_names {axr_* axw_* ring_* core_rst_n clk_out}]
set_io_pin_constraint -region top:$north_start-$north_middle -pin_names [port_names syn_*]
set_io_pin_constraint -region top:$north_middle-[expr {$width - 100}] -pin_names [port_names res_*]
set_io_pin_constraint -region bottom:5-110 -pin_names [port_names {test_mode scan_*}]
set_io_pin_constraint -region bottom:[expr {$width - $pll_clearance - 30}]-[expr {$width - $pll_clearance}] -pin_names ref_clk

