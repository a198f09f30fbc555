# LOAD
# Setup is judged at the slow corner on maximum wires and hold at the fast
# corner on minimum wires. The first pass reads the flow's constraints, with
# scan_en free, so that most shift paths are mended for hold too. The flow's
# constraints time the scan inputs against the ring flops at the heads of the
# chains only in shift, where ref_clk clocks both domains, so a second pass
# (ECO_PASS shift, with SIGNOFF_MODE shift) reads the shift mode's and mends
# what fails there, without touching the clock.
define_corners slow fast
foreach lib $::env(ECO_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

set out $::env(ECO_DIR)
file mkdir $out

# PARASITICS
source [file join [file dirname [info script]] top_parasitics.tcl]
proc extract {out} { extract_corners $out $::env(ECO_RULES) }

proc report_state {out name} {
  set report [open $out/$name.rpt w]
  foreach corner {slow fast} {
    puts $report "setup wns $corner [worst_slack -max -corner $corner]"
    puts $report "setup tns $corner [total_negative_slack -max -corner $corner]"
    puts $report "hold wns $corner [worst_slack -min -corner $corner]"
    puts $report "hold tns $corner [total_negative_slack -min -corner $corner]"
  }
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/$name.rpt
  report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $out/$name.rpt
  report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $out/$name.rpt
  report_checks -corner slow -path_delay min -group_path_count 5 -format end >> $out/$name.rpt
  report_checks -corner slow -path_delay max -fields {cap slew fanout} >> $out/$name.rpt
}

extract $out
report_state $out before

set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]

# CLOCK BALANCE
# The taps were balanced on estimated wires. On extracted wires the lanes'
# registers and the top's drift apart, so each register tap gains or loses
# buffers in front of it, to come within half a buffer of the lanes' mean,
# and the ring tree's root likewise against the core tree in shift.
set moves [dict create]
set ring_move 0
if {$pass eq "func"} {
  source [file join [file dirname [info script]] top_clock_balance.tcl]
  set latency [clock_balance::lane_latency $::env(ECO_LANE_VIEWS)/mc_lane_slow.latency]
  set target [clock_balance::mean [lmap tap [clock_balance::taps lane] { clock_balance::tap_arrival $tap $latency }]]
  set steps {}
  foreach tap [clock_balance::taps register] {
    foreach pad [clock_balance::pads $tap] {
      lappend steps [expr {[clock_balance::arrival [clock_balance::output $pad]] - [clock_balance::arrival [$pad findITerm A]]}]
    }
  }
  set pad_delay [expr {[llength $steps] ? [clock_balance::mean $steps] : 0.12}]
  set moves [dict create]
  set shift_skew [clock_balance::shift_skew]
  set ring_move [expr {round(-$shift_skew / $pad_delay)}]
  if {$ring_move < 0} { set ring_move [expr {-min(-$ring_move, [llength [clock_balance::ring_pads]])}] }
  puts [format "eco: ring tree %+.3f ns against the core's in shift, %+d buffers" $shift_skew $ring_move]
  foreach tap [clock_balance::taps register] {
    set arrival [clock_balance::tap_arrival $tap $latency]
    set count [expr {round(($target - $arrival) / $pad_delay)}]
    if {$count < 0} { set count [expr {-min(-$count, [llength [clock_balance::pads $tap]])}] }
    if {$count != 0} { dict set moves $tap $count }
    puts [format "eco: %s at %.3f ns against the lanes' %.3f ns, %+d buffers of %.3f ns" $tap $arrival $target $count $pad_delay]
  }
}

# ROUNDS
# A round locks the cells that stand, makes its edits, places what is new or
# resized and routes again only the nets that it touched, and the nets that
# took the load of a removed buffer. The clock trunk and taps are dont_touch
# and stay as they are.
proc eco_round {out name edits} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set rewired [uplevel 1 $edits]

  set touched {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq [[$inst getMaster] getName]} continue
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  set nets {}
  foreach net $rewired { dict set nets [$net getName] $net }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc_$name.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $out/route_drc_$name.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "eco: $name, [llength $touched] cells new or resized, [dict size $nets] nets routed again"

  extract $out
  report_state $out $name
}

# CLOCK ROUND
if {[dict size $moves] || $ring_move != 0} {
  eco_round $out clock {
    set rewired {}
    for {set k 0} {$k < abs($ring_move)} {incr k} {
      if {$ring_move > 0} {
        clock_balance::add_ring_pad
      } else {
        lappend rewired [clock_balance::remove_ring_pad]
      }
    }
    dict for {tap count} $moves {
      for {set k 0} {$k < abs($count)} {incr k} {
        if {$count > 0} {
          clock_balance::add_pad $tap
        } else {
          lappend rewired [[[lindex [clock_balance::pads $tap] end] findITerm A] getNet]
          clock_balance::remove_pad $tap
        }
      }
    }
    set rewired
  }
}

# PORT BUFFERS
# Repairs take a port's buffer out where it slows a path, and the scan chains
# are stitched to their ports after the ports were buffered. Every switching
# port gets a buffer again where it meets logic, and keeps it: an input's
# drives all its loads, an output's sits behind its driver. Clock ports and
# ports held by a tie cell are left as they are.
proc bare_ports {} {
  set block [ord::get_db_block]
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {ref_clk ring_clk}} continue
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$|^sg13g2_(antennanp|tiehi|tielo)$} $master]} continue
      lappend bare [$bterm getName]
      break
    }
  }
  return $bare
}

# An input's new buffer gets a diode beside it on the pin's net, since the
# diodes placed before routing now sit behind the buffer.
proc buffer_ports {ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set net [$bterm getNet]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::db_to_sta_net $net] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name port_buffer -net_name port_buffer_net]
    set buffer [sta::sta_to_db_inst $buffer]
    $buffer setDoNotTouch 1
    if {[$bterm getIoType] eq "INPUT"} {
      set index 0
      while {[$block findInst "port_diode_$index"] ne "NULL"} { incr index }
      set inst [odb::dbInst_create $block $diode "port_diode_$index"]
      $inst setLocation {*}[$buffer getLocation]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect [[$buffer findITerm A] getNet]
    }
  }
  global_connect
}

# TIMING ROUNDS
# Only unbuffered ports, failing ends and pins over their slew, capacitance
# or fanout limits are mended, on the extracted wires. The new wires of one
# round can leave a few pins over their limits, so rounds go on while
# something fails, three at most.
proc failing {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  foreach corner {slow fast} {
    if {[worst_slack -max -corner $corner] < $::setup_floor || [worst_slack -min -corner $corner] < $::hold_floor} { incr count }
  }
  return $count
}

# Shift paths keep the hold margin, since a later change on metal only moves
# their wires: one trial took a scan input's hold from +0.011 to -0.022 ns.
# Their setup is 30 ns long, so the delay costs nothing.
set ::hold_floor [expr {$pass eq "shift" ? 0.05 : 0}]

# In func, setup is mended on the extracted wires up to 0.15 ns, where the
# routed wires of the long paths from the write buffers to the AXI registers
# lose what the estimate before routing gave them.
set ::setup_floor [expr {$pass eq "shift" ? 0 : 0.15}]

for {set round 1} {$round <= 3} {incr round} {
  set bare [bare_ports]
  puts "eco: [llength $bare] ports meet logic unbuffered, [failing] failures of slack or limits"
  if {![llength $bare] && ![failing]} break
  eco_round $out timing_$round {
    buffer_ports $bare
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin [expr {$::setup_floor + 0.05}] -verbose

    # In func, hold is mended only where it fails. Padding ends that met put
    # delay cells into the full corner at the AXI pins, where legalization
    # moved one 470 um away and its path lost 1 ns of setup.
    if {[worst_slack -min -corner slow] < $::hold_floor || [worst_slack -min -corner fast] < $::hold_floor} {
      repair_timing -hold -hold_margin 0.05 -verbose
    }
    list
  }
}
report_state $out after

# STRAP GAPS
# The rail feeds' placement blockages keep cells from under the strip's Metal2
# straps through every placement. No filler goes under a blockage either, and
# across such a gap of two sites the neighbours' NWells stood closer than the
# kit's 0.62 um (rule NW.b, 1,184 markers in the first release run). After the
# last pass the blockages go and fillers close the gaps; a filler has no pin
# that the strap could cover.
if {$pass eq "shift"} {
  set block [ord::get_db_block]
  set gaps 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box getDX] >= 2 * [[[lindex [$block getRows] 0] getSite] getWidth]} continue
    odb::dbBlockage_destroy $blockage
    incr gaps
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "eco: $gaps strap gaps filled"
}

write_db $::env(ECO_OUT)
