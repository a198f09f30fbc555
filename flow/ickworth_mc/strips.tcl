source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# STRIP REGIONS
# Every cell is kept in the strip of its unit, as the floorplan assigns the
# units, so that the placer can't spill a unit's logic into the other strip,
# from where its wires would have to climb a channel. A register belongs to
# its unit by name. Other cells join the strip that most of the cells they
# drive are in, wave by wave back from the registers, so that a path crosses
# between the strips once, at the register that launches it. Clock, reset and
# scan enable nets reach both strips and are left out of the count.
set strip_units {
  south {u_axi_rd u_axi_wr u_miss_arb u_pix_merge u_wcb_dec u_wcb_bg u_ring_node u_cfg_regs u_pic_ctrl u_clk_rst}
  north {u_syn_in u_mv_pred u_blk_dispatch u_res_route}
}
set large_net 64

set block [ord::get_db_block]
set strip_of [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lappend cells $inst
  set unit [lindex [split [$inst getName] .] 0]
  dict for {strip units} $strip_units {
    if {$unit in $units} { dict set strip_of [$inst getName] $strip }
  }
}

proc strip_votes {inst strip_of large_net side} {
  set votes [dict create south 0 north 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$side eq "loads" && ![$iterm isOutputSignal]} continue
    set pins [$net getITerms]
    if {[llength $pins] > $large_net} continue
    foreach pin $pins {
      if {$pin eq $iterm} continue
      set name [[$pin getInst] getName]
      if {[dict exists $strip_of $name]} { dict incr votes [dict get $strip_of $name] }
    }
    foreach bterm [$net getBTerms] {
      dict incr votes [expr {[string match {syn_*} [$bterm getName]] || [string match {res_*} [$bterm getName]] ? "north" : "south"}]
    }
  }
  return $votes
}

set open [lmap inst $cells {
  if {[dict exists $strip_of [$inst getName]]} continue
  set inst
}]
foreach side {loads all} {
  while {[llength $open]} {
    set decided {}
    foreach inst $open {
      set votes [strip_votes $inst $strip_of $large_net $side]
      if {[dict get $votes south] + [dict get $votes north] == 0} continue
      lappend decided [list $inst [expr {[dict get $votes north] > [dict get $votes south] ? "north" : "south"}]]
    }
    if {![llength $decided]} break
    foreach entry $decided { dict set strip_of [[lindex $entry 0] getName] [lindex $entry 1] }
    set open [lmap inst $open {
      if {[dict exists $strip_of [$inst getName]]} continue
      set inst
    }]
  }
}
foreach inst $open { dict set strip_of [$inst getName] south }

set lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mc_lane"} continue
  set inst
}]
set lane_box [[lindex $lanes 0] getBBox]
set die [$block getDieArea]

# The placer keeps cells of no region, the ports' buffers among them, out of
# every region. The regions leave them a band along the west edge and one
# along the north edge, beside the ports, and the rows above the PLL
# keep-out. They last for global placement alone (strips_release.tcl).
set port_band 40.0
set keepout 30.0
set pll [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mc_pll"} continue
  set inst
}] 0]
set dbu [$block getDbUnitsPerMicron]
set south_end [expr {[[$pll getBBox] xMin] - round($keepout * $dbu)}]
set band [expr {round($port_band * $dbu)}]

foreach strip {south north} {
  set region [odb::dbRegion_create $block ${strip}_strip]
  $region setRegionType INCLUSIVE
  if {$strip eq "south"} {
    odb::dbBox_create $region [expr {[$die xMin] + $band}] [$die yMin] $south_end [$lane_box yMin]
  } else {
    odb::dbBox_create $region [$die xMin] [$lane_box yMax] [$die xMax] [expr {[$die yMax] - $band}]
  }
  set group [odb::dbGroup_create $region ${strip}_cells]
  foreach inst $cells {
    if {[dict get $strip_of [$inst getName]] eq $strip} { $group addInst $inst }
  }
  puts "strips: [llength [$group getInsts]] cells in the $strip strip"
}
