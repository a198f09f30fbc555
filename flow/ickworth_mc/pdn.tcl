# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps in the strip and channels, TopMetal2 straps
# across the whole die as the supply pins. The grid keeps off the PLL and its
# keep-out. Their lower layers are blocked already, and TopMetal2 is blocked
# there only while the grid is built, for the analog supply. The pairs of
# straps stand a quarter of a lane pitch apart (about 167 um), so the rails'
# drop between them is a small part of the strip's share. pdngen drops a via
# stack from each strap to every rail, and rail_feeds.tcl then joins the rails
# on Metal2 and keeps one stack in eight. Each via of a stack has two columns
# of cuts, because stacks as wide as the strap took every vertical track
# under it and half of the horizontal ones beside it. One pair runs up the
# middle of each channel, where it joins the TopMetal2 straps over the lanes
# to the strip's grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mc_lane"} { lappend lane_x [expr {[[$inst getBBox] xMin] / double($dbu)}] }
}
set lane_x [lsort -real $lane_x]
set lane_width [expr {[[[ord::get_db] findMaster mc_lane] getWidth] / double($dbu)}]
set lane_pitch [expr {[lindex $lane_x 1] - [lindex $lane_x 0]}]
set strap_width 4.0
set strap_pitch [expr {$lane_pitch / 4}]
set channel_middle [expr {[lindex $lane_x 0] + $lane_width + ($lane_pitch - $lane_width) / 2}]
set strap_spacing 2.0
# The offset places the centre of each pair's first strap, and the second
# stands one width and spacing beyond it.
set strap_offset [expr {fmod($channel_middle - ($strap_width + $strap_spacing) / 2, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# ROWS NO PAIR CROSSES
# Rows that no pair of the pitch crosses, such as those between the west edge
# and the decoded picture's write buffer, get a pair of their own at the middle
# of their span, only as tall as those rows. A pair over the strip's whole
# height took global routing from 136 to 319 tracks over with its stacks over
# the AXI masters. A TopMetal1 guard above the rows keeps pdngen from running
# the pair on, and analog_supply.tcl removes it once the grid is built.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set row_floor 20.0    ;# um, narrower row pieces are removed by pdngen
set die [$block getDieArea]
set uncrossed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {$x2 - $x1 < $row_floor} continue
  set first [expr {$strap_offset - $strap_width / 2}]
  set k [expr {ceil(($x1 - $first - $pair_width) / $strap_pitch)}]
  if {$first + $k * $strap_pitch < $x2} continue
  lappend uncrossed [list $x1 $x2 [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set ::pdn_guards {}
foreach group [lsort -unique [lmap row $uncrossed { lrange $row 0 1 }]] {
  lassign $group x1 x2
  set y2 [tcl::mathfunc::max {*}[lmap row $uncrossed {
    if {[lrange $row 0 1] ne $group} continue
    lindex $row 3
  }]]
  set pair_x [expr {($x1 + $x2) / 2 - ($strap_spacing + $strap_width) / 2}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch [expr {[$die dx] / double($dbu)}] \
    -offset $pair_x -number_of_straps 2
  set guard_x1 [expr {round(($pair_x - $strap_width) * $dbu)}]
  set guard_x2 [expr {round(($pair_x + $strap_spacing + 2 * $strap_width) * $dbu)}]
  lappend ::pdn_guards [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer TopMetal1] \
    $guard_x1 [expr {round(($y2 + $strap_width) * $dbu)}] $guard_x2 [$die yMax]]
  puts [format "grid: pair at x %.2f um over rows %.2f to %.2f um, up to y %.2f um" $pair_x $x1 $x2 $y2]
}

add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANES
# A lane's supply pins are its TopMetal1 straps, and the top only drops vias onto them.
define_pdn_grid -name lanes -macro -cells {mc_lane} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAMS
# Metal5 straps join the SRAMs' upright Metal4 supply pins to TopMetal1. The
# top's signals pass the SRAMs on Metal5 too, so the straps are three times
# as far apart as in the lanes.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 33.6 -offset 3.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# PLL GUARD
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "Metal1"} continue
  set box [$obstruction getBBox]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer TopMetal2] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
