# The kit has no tap or end cells. Rows stop 10 um short of every macro.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# PLL KEEP-OUT
# A 30 um ring around the PLL holds no cells and no wires below TopMetal2 but
# the PLL's own. Rows are removed from it and one site beyond, a placement
# blockage covers it, and routing blockages cover it on Metal1 to Metal5 and
# TopMetal1, around the PLL's body on Metal2 and Metal3, whose pins stand on
# its west edge. Metal3 keeps a slot of one pin's height and a track either
# side in front of each signal pin, so that only the pin's own wire can enter
# the ring.
set keepout 30.0
set slot_margin 0.5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set pll [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mc_pll"} continue
  set inst
}] 0]
set body [$pll getBBox]
set ring [expr {round($keepout * $dbu)}]
set x1 [expr {[$body xMin] - $ring}]
set y1 [expr {max([$body yMin] - $ring, [[$block getDieArea] yMin])}]
set x2 [expr {min([$body xMax] + $ring, [[$block getDieArea] xMax])}]
set y2 [expr {[$body yMax] + $ring}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($x1 - $row_x1) / $site_width - 1}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x1 $origin_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x1 + (int(ceil(($x2 - $row_x1) / double($site_width))) + 1) * $site_width}]
  set east_sites [expr {($row_x2 - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
  }
}

odb::dbBlockage_create $block $x1 $y1 $x2 $y2

set slots {}
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
  set box [$iterm getBBox]
  lappend slots [list [expr {[$box yMin] - round($slot_margin * $dbu)}] [expr {[$box yMax] + round($slot_margin * $dbu)}]]
}
set slots [lsort -integer -index 0 $slots]

foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $name]
  if {$name ni {Metal2 Metal3}} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    continue
  }
  odb::dbObstruction_create $block $layer [$body xMin] $y1 $x2 [$body yMin]
  odb::dbObstruction_create $block $layer [$body xMin] [$body yMax] $x2 $y2
  odb::dbObstruction_create $block $layer [$body xMax] [$body yMin] $x2 [$body yMax]
  set y $y1
  foreach slot [expr {$name eq "Metal3" ? $slots : {}}] {
    lassign $slot low high
    if {$low > $y} { odb::dbObstruction_create $block $layer $x1 $y [$body xMin] $low }
    set y [expr {max($y, $high)}]
  }
  odb::dbObstruction_create $block $layer $x1 $y [$body xMin] $y2
}

# CHANNELS
# The channels between lanes carry only wires. They keep no rows, so that no
# cell can stand there and the grid drops no rails or via stacks onto their
# tracks.
set lanes [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mc_lane"} continue
  set inst
}]]
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set channel_x1 [[$west getBBox] xMax]
  set channel_x2 [[$east getBBox] xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2} { odb::dbRow_destroy $row }
  }
}
