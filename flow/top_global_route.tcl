source [file join [file dirname [info script]] top_signal_trees.tcl]

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, and TopMetal1 and TopMetal2 hold the
# power grid. The lanes close every layer, so all wires share the strips and
# channels, and only Metal2, which carries the cells' pins, keeps a larger
# reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# LANE EDGE DIODES
# The router's antenna check counts what a lane's abstract states, and the
# kit's deck can pass a gate that only a higher metal joins to a driver. A
# diode beside each lane input, outside the lane, and beside each gate that a
# lane drives keeps the charge of the top's long wires off those gates.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
proc edge_diode {block diode net x y} {
  upvar added added
  set inst [odb::dbInst_create $block $diode "lane_edge_diode_$added"]
  $inst setLocation {*}[signal_tree::on_row $x $y [$diode getWidth]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr added
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "mc_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      edge_diode $block $diode $net {*}[signal_tree::location $iterm]
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$lane getMaster]} continue
      edge_diode $block $diode $net {*}[signal_tree::location $load]
    }
  }
}
set lane_diodes $added

# PORT DIODES
# The router's check takes a top-level input pin for a driver, and sign-off's
# doesn't, so a long wire from an input pin to its first gate breaks the
# rule there. Each gate behind an input pin gets a diode beside it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode} continue
    edge_diode $block $diode $net {*}[signal_tree::location $load]
  }
}
global_connect
detailed_placement
puts "antenna: $lane_diodes diodes at the lanes' edges, [expr {$added - $lane_diodes}] behind input pins"
