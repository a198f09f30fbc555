# One clock gate of the lane's filter loads 830 registers across half the
# lane, and each fill buffer's gate 128 across its width. The kit's only gate
# drives weakly, and the tree below such a gate was 0.7 ns deep, so the whole
# tree waited for it. Each gate is copied here for every compact group of at
# most 16 of its registers, so that the tree reaches every copy as one of its
# own sinks. The top's gates are copied the same way.
set group_size 16

proc split_by_place {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]
}

# The idle gate at the lane's clock root stays one cell, since copies at leaf
# level would leave the tree above them running while the lane is idle.
set root_gate u_idle_gate.u_gate.u_cell

set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[$inst getName] eq $root_gate} continue
  set inst
}]
set copies 0
foreach gate $gates {
  set out [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$out getITerms] {
    if {[$iterm getInst] eq $gate} continue
    list $iterm {*}[[$iterm getInst] getLocation]
  }]
  set groups [split_by_place $sinks $group_size]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$out getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
# The idle gate and the slot gate stand at the clock pin, so that the pin
# drives two short wires and the tree starts at the idle gate's output.
set clock_pin [$block findBTerm clk]
foreach name [list $root_gate u_slot_gate.u_cell] {
  set gate [$block findInst $name]
  if {$gate eq "NULL" || $clock_pin eq "NULL"} continue
  set box [$clock_pin getBBox]
  $gate setLocation [$box xCenter] [$box yCenter]
  $gate setPlacementStatus PLACED
}

global_connect
detailed_placement

# Timing repair after the tree would pull a gate towards its enable logic and
# away from its registers, so the gates stay where they are put here.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { $inst setPlacementStatus FIRM }
}
puts "clock gates: $copies copies of [llength $gates] gates, at most $group_size registers each"
if {[$block findInst $root_gate] ne "NULL"} { puts "clock gates: $root_gate kept whole" }
