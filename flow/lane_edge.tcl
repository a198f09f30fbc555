set block [ord::get_db_block]

proc port_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# PORT BUFFERS
# Every input that switches needs a buffer of its own at the port. Timing
# repair after the tree took out some of them, and hold repair put its delay
# cells right at others. Each input without a plain buffer gets one here,
# and every port buffer is kept as it is from here on.
set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [port_loads $net]
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
      set_dont_touch [$first getInst]
      continue
    }
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name port_buffer -net_name port_net]
    incr inserted
  } else {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set_dont_touch $driver
      }
    }
  }
}

# EDGE DIODES
# The top's wires into the lane end on gates that its antenna check can't
# see, since the lane's abstract carries no gate area. A diode beside the
# first gate of every input holds the charge of any wire the top adds.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [port_loads $net] {
    set gate [$iterm getInst]
    set inst [odb::dbInst_create $block $diode "lane_edge_diode_$added"]
    $inst setLocation {*}[$gate getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr added
  }
}

global_connect
detailed_placement
puts "lane edge: $inserted port buffers added, $added diodes beside the inputs' first gates"
