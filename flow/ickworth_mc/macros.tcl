# The PLL and its keep-out need 66 rows. Every wire along the strip passes
# the write-combining buffers on Metal3 and Metal5 in the bands above them,
# and six more rows, taken from the north strip, give those bands the tracks.
set south_strip 272.16  ;# 72 rows
set wcb_west 300.0        ;# AXI port registers at full strip height beside the west pins
set wcb_clearance 100.0   ;# from the PLL keep-out, for the clock and reset logic
set pll_margin 30.0
set pll_keepout 30.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# LANES
# A row in R0 between the strips, with equal channels.
set lanes [instances_of mc_lane]
if {[llength $lanes] != 4} { error "macros.tcl: expected 4 lanes, found [llength $lanes]" }
lassign [macro_size [lindex $lanes 0]] lane_width lane_height
set channel [expr {($die_width - 4 * $lane_width) / 3}]
set x 0.0
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $south_strip] -orientation R0 -exact
  set x [expr {$x + $lane_width + $channel}]
}

# ROW STORE
# Against the north edge at its west end, pins facing down into the north
# strip. The band under its pin edge then carries only lane 0's north pins,
# while the blocks and residuals for the other lanes run in the full strip.
set store [instances_of RM_IHPSG13_1P_256x64*]
lassign [macro_size $store] store_width store_height
set store_x 0.0
place_macro -macro_name [$store getName] -location [list $store_x [expr {$die_height - $store_height}]] -orientation R0 -exact

# WRITE-COMBINING BUFFERS
# Against the south edge in MX with pins facing up: the decoded picture's at
# the west end, with the AXI masters between it and the west pins, and the
# background update's at the east end, short of the PLL keep-out. The strip
# above each is a band of about 135 um, so the middle of the strip stays at
# full height for the wires that run along it. The AXI masters' port
# registers (about 38,700 um2) take the full height of the first 300 um at
# 60%, so that their 128-bit buses stay out of the decoded picture's band.
set pll [instances_of mc_pll]
lassign [macro_size $pll] pll_width
set decoded [$block findInst u_wcb_dec.u_ram.u_macro]
set background [$block findInst u_wcb_bg.u_ram.u_macro]
place_macro -macro_name [$decoded getName] -location [list $wcb_west 0.0] -orientation MX -exact
lassign [macro_size $background] wcb_width
set x [expr {round(($die_width - $pll_margin - $pll_width - $pll_keepout - $wcb_clearance - $wcb_width) / 0.48) * 0.48}]
place_macro -macro_name [$background getName] -location [list $x 0.0] -orientation MX -exact

# PLL
# South-east corner, signal pins on its west side facing the strip.
place_macro -macro_name [$pll getName] -location [list [expr {$die_width - $pll_margin - $pll_width}] $pll_margin] -orientation R0 -exact
