source [file join [file dirname [info script]] top_signal_trees.tcl]

set ::clock_trunk_cell sg13g2_buf_16
set ::clock_lane_cell sg13g2_buf_8    ;# the driver that the lane's views assume
set ::clock_repeater_step 600.0       ;# um between trunk buffers
set ::clock_strip_offset 20.0         ;# um from a lane edge to its strip's trunk
set ::clock_trunk {}

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[signal_tree::on_row $x $y [$master getWidth]]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk $inst
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc clock_drive {driver loads} {
  set net [[$driver findITerm X] getNet]
  foreach load $loads {
    set pin [expr {[string match *dbInst $load] ? [$load findITerm A] : $load}]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
  }
}

# Buffers every step um along an L from one buffer to a point, the last one
# there, going first along y or first along x. Returns the last.
proc clock_run {stem from x y {first y} {step ""}} {
  if {$step eq ""} { set step $::clock_repeater_step }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$from getLocation] x0 y0
  set x0 [expr {$x0 / double($dbu)}]
  set y0 [expr {$y0 / double($dbu)}]
  set legs [expr {$first eq "y" ? [list [expr {abs($y - $y0)}] [expr {abs($x - $x0)}]] \
    : [list [expr {abs($x - $x0)}] [expr {abs($y - $y0)}]]}]
  set length [expr {[lindex $legs 0] + [lindex $legs 1]}]
  set steps [expr {max(1, int(ceil($length / $step)))}]
  for {set k 1} {$k <= $steps} {incr k} {
    set along [expr {$length * $k / $steps}]
    set on_first [expr {min($along, [lindex $legs 0])}]
    set on_second [expr {$along - $on_first}]
    if {$first eq "y"} {
      set by [expr {$y0 + ($y > $y0 ? 1 : -1) * $on_first}]
      set bx [expr {$x0 + ($x > $x0 ? 1 : -1) * $on_second}]
    } else {
      set bx [expr {$x0 + ($x > $x0 ? 1 : -1) * $on_first}]
      set by [expr {$y0 + ($y > $y0 ? 1 : -1) * $on_second}]
    }
    set buffer [clock_buffer ${stem}_$k $::clock_trunk_cell $bx $by]
    clock_drive $from [list $buffer]
    set from $buffer
  }
  return $from
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNCHRONIZED CORE RESET
# The bypass multiplexer behind the core reset synchronizer drives every core
# register's clear and the lanes' rst_n.
set reset_flop [lindex [lmap inst [$block getInsts] {
  if {![string match u_clk_rst.u_core_reset_sync.q* [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
  set inst
}] 0]
set reset_net ""
foreach entry [lindex [signal_tree::collect [[$reset_flop findITerm Q] getNet]] 0] {
  set inst [[lindex $entry 0] getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} { set reset_net [[$inst findITerm X] getNet] }
}
if {$reset_net eq ""} { error "signal_tree: no bypass multiplexer behind the core reset synchronizer" }
signal_tree::rebuild $reset_net core_reset_tree

# SCAN ENABLE
signal_tree::rebuild [[$block findBTerm scan_en] getNet] scan_enable_tree

# ROOTS
# The core clock leaves the test clock multiplexer fed by the PLL, and the
# ring clock the one fed by the ring_clk port.
proc multiplexer_after {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  error "clock tree: no clock multiplexer on [$net getName]"
}
set pll [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mc_pll"} continue
  set inst
}] 0]
set core_mux [multiplexer_after [[$pll findITerm CLKOUT] getNet]]
set ring_mux [multiplexer_after [[$block findBTerm ring_clk] getNet]]
set core_net [[$core_mux findITerm X] getNet]
set ring_net [[$ring_mux findITerm X] getNet]

# The core clock's multiplexer stands beside the keep-out, level with the
# PLL's CLKOUT pin, so that the PLL drives a short wire within its limit of
# 0.1 pF. The trunk's root buffer follows it there.
set pll_keepout 30.0
lassign [signal_tree::location [$pll findITerm CLKOUT]] clkout_x clkout_y
set mux_master [$core_mux getMaster]
$core_mux setLocation {*}[signal_tree::on_row \
  [expr {$clkout_x - $pll_keepout - 2 * [$mux_master getWidth] / double($dbu)}] $clkout_y [$mux_master getWidth]]

# REFERENCE
# The ref_clk port drives the PLL's reference through the keep-out, whose
# limit of slew is 0.5 ns, and both test clock multiplexers, so a strong
# buffer beside the port drives them all.
set reference [$block findBTerm ref_clk]
set box [$reference getBBox]
set reference_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_ports ref_clk]] \
  -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
  -buffer_name clock_reference -net_name clock_reference_net]
[sta::sta_to_db_inst $reference_buffer] setDoNotTouch 1

# CLOCK GATES
# Each gate is copied for every group of 16 of its registers, as in the lane.
# The copies are sinks of the trunk's taps like the registers.
source [file join [file dirname [info script]] clock_gate_copies.tcl]
set gate_nets [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  [[$inst findITerm GCLK] getNet] getName
}]

# SINKS
# Lanes get a tap each on the trunk. SRAMs and the clk_out port buffer come
# off the register tree once it is built, so that the tree builder does not
# put them on a tree of their own.
set lanes {}
set ::clock_detached {}
set registers {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set out [$inst findITerm X]
  set drives_port [expr {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]]}]
  if {[$master getName] eq "mc_lane"} {
    lappend lanes $iterm
  } elseif {[$master isBlock] || $drives_port} {
    lappend ::clock_detached [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } else {
    lappend registers $iterm
  }
}
set lanes [lsort -command {apply {{a b} { string compare [[$a getInst] getName] [[$b getInst] getName] }}} $lanes]
if {[llength $lanes] != 4} { error "clock tree: expected 4 lane clock pins, found [llength $lanes]" }

# GEOMETRY
# The trunk runs along the south strip just below the lanes' south edge,
# where the lanes' clock pins are, and along the north strip just above
# their north edge.
set lane_box [[[lindex $lanes 0] getInst] getBBox]
set south_y [expr {[$lane_box yMin] / double($dbu) - $::clock_strip_offset}]
set north_y [expr {[$lane_box yMax] / double($dbu) + $::clock_strip_offset}]
set middle_y [expr {($south_y + $north_y) / 2}]
set lane_pitch [expr {[[[[lindex $lanes 1] getInst] getBBox] xMin] / double($dbu) - [$lane_box xMin] / double($dbu)}]
set lane_pins_x [lmap iterm $lanes { lindex [signal_tree::location $iterm] 0 }]
set channel_x [expr {([[[[lindex $lanes 1] getInst] getBBox] xMax] + [[[[lindex $lanes 2] getInst] getBBox] xMin]) / 2.0 / $dbu}]
set riser_x [expr {$channel_x - [[[ord::get_db] findMaster $::clock_trunk_cell] getWidth] / 2.0 / $dbu}]

# REGISTER ZONES
# One tap for each lane column in each strip. Registers in the channels join
# the nearer strip.
set zones [dict create]
foreach iterm $registers {
  lassign [signal_tree::location $iterm] x y
  set column [expr {min(3, max(0, int(floor(($x + 20.0) / $lane_pitch))))}]
  set strip [expr {$y < $middle_y ? "south" : "north"}]
  dict lappend zones $strip$column [list $iterm $x $y]
}

# TRUNK
# An H along the south strip: the root buffer beside the multiplexer runs to
# the centre of the four lane pins, which splits west and east to the middle
# of each lane pair. Lane pins are equally far from the centre, so their taps
# arrive together. Where registers stand above the lanes, a riser climbs the
# channel between lanes 1 and 2 to a second split there.
lassign [signal_tree::location [$core_mux findITerm X]] root_x root_y
set root [clock_buffer clock_trunk_root $::clock_trunk_cell $root_x $root_y]
[$root findITerm A] connect $core_net
set centre [clock_run clock_trunk_centre $root [mean $lane_pins_x] $south_y]
set west [clock_run clock_trunk_west $centre [mean [lrange $lane_pins_x 0 1]] $south_y]
set east [clock_run clock_trunk_east $centre [mean [lrange $lane_pins_x 2 3]] $south_y]

# TAPS
set ::clock_lane_taps {}
foreach iterm $lanes x $lane_pins_x side {west west east east} {
  set tap [clock_buffer clock_tap_[[$iterm getInst] getName] $::clock_lane_cell $x $south_y]
  clock_drive [set $side] [list $tap]
  clock_drive $tap [list $iterm]
  lappend ::clock_lane_taps [list [$tap getName] [[$iterm getInst] getName]]
}

set ::clock_register_taps {}
set north_branches [dict create]
foreach zone [lsort [dict keys $zones]] {
  set points [dict get $zones $zone]
  set x [mean [lmap point $points { lindex $point 1 }]]
  set y [mean [lmap point $points { lindex $point 2 }]]
  set y [expr {[string match south* $zone] ? min($y, $south_y) : max($y, $north_y)}]
  set tap [clock_buffer clock_tap_$zone $::clock_trunk_cell $x $y]
  clock_drive $tap [lmap point $points { lindex $point 0 }]
  lappend ::clock_register_taps [$tap getName]
  set column [string index $zone end]
  set side [expr {$column < 2 ? "west" : "east"}]
  if {[string match south* $zone]} {
    clock_drive [set $side] [list $tap]
  } else {
    dict lappend north_branches $side $tap
  }
}
# The channel holds no cells, so the riser is one wire from the centre to a
# buffer in the north strip.
if {[dict size $north_branches]} {
  set riser [clock_run clock_trunk_riser $centre $riser_x $north_y x inf]
}
dict for {side taps} $north_branches {
  set x [mean [lmap tap $taps { expr {[lindex [$tap getLocation] 0] / double($dbu)} }]]
  set branch [clock_buffer clock_trunk_north_$side $::clock_trunk_cell $x $north_y]
  clock_drive $riser [list $branch]
  clock_drive $branch $taps
}

# Repairs leave the trunk as it is.
foreach inst $::clock_trunk { $inst setDoNotTouch 1 }

puts "clock tree: [llength $registers] registers on [llength $::clock_register_taps] taps,\
  [llength $lanes] lane taps, [llength $::clock_detached] pins detached"

# TREE
# The tree builder works below the register taps, on the ring clock and below
# every clock gate, whose nets it leaves alone unless they are listed. The
# fanout limit of 8 in the kit's Liberty holds for clock nets too.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [concat [lmap tap $::clock_register_taps { [[[$block findInst $tap] findITerm X] getNet] getName }] \
    [list [$ring_net getName]] $gate_nets]]
