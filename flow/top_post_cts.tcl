source [file join [file dirname [info script]] top_clock_balance.tcl]

set ::clock_pad_delay 0.12    ;# ns, a first guess until one is measured

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# TAPS
set register_taps [clock_balance::taps register]
set lane_taps [clock_balance::taps lane]

# CLOCK GATES
# The tree builder gives a gate's clock pin the arrival of its tap's
# registers, so the registers behind the gate see the clock later by the gate
# and its own small tree, about 0.4 ns, which the subsystem's 0.7 ns of skew
# can't hold. Each gate's clock pin moves to the upright net of its tap's
# tree, near it and with room under the fanout limit, from which its own
# registers arrive closest to the ungated registers: those of its own tap
# first, and once the taps are balanced, those of every tap.
proc move_gates {block register_taps shared} {
  set trees {}
  set every {}
  foreach tap $register_taps {
    lassign [clock_balance::subtree [$block findInst $tap]] tap_nets tap_sinks upright
    set plain {}
    set gates {}
    foreach net $upright {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
          lappend gates $inst
        } elseif {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
          lappend plain $iterm
        }
      }
    }
    lappend trees [list $upright $plain $gates]
    lappend every {*}$plain
  }
  set common [clock_balance::mean [lmap iterm $every { clock_balance::arrival $iterm }]]
  set moved 0
  foreach tree $trees {
    lassign $tree upright plain gates
    if {![llength $gates] || ![llength $plain]} continue
    set aim [expr {$shared ? $common : [clock_balance::mean [lmap iterm $plain { clock_balance::arrival $iterm }]]}]
    foreach gate $gates {
      set clock [$gate findITerm CLK]
      lassign [clock_balance::subtree $gate] gate_nets gate_sinks
      if {![llength $gate_sinks]} continue
      set behind [expr {[clock_balance::mean [lmap iterm $gate_sinks { clock_balance::arrival $iterm }]] \
        - [clock_balance::arrival $clock]}]
      set target [expr {$aim - $behind}]
      lassign [clock_balance::location $clock] x y
      set best ""
      set best_cost inf
      foreach net $upright {
        set loads [lmap iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set iterm
        }]
        if {![llength $loads] || ([llength $loads] >= $clock_balance::fanout && $net ne [$clock getNet])} continue
        set arrival [clock_balance::arrival [lindex $loads 0]]
        lassign [clock_balance::location [$net getFirstOutput]] nx ny
        # A millimetre of wire weighs as much as half a nanosecond off target.
        set cost [expr {abs($arrival - $target) + 0.5e-3 * (abs($nx - $x) + abs($ny - $y))}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq "" || $best eq [$clock getNet]} continue
      $gate setPlacementStatus PLACED
      $clock disconnect
      $clock connect $best
      $gate setPlacementStatus FIRM
      incr moved
    }
  }

  set removed [remove_idle_tree_cells $block]
  puts "clock balance: $moved clock gates moved up their taps' trees, $removed tree cells left without a load removed"
}

# Tree cells left without a load go, leaf first.
proc remove_idle_tree_cells {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set out [[clock_balance::output $inst] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      set again 1
    }
  }
  estimate_parasitics -placement
  return $removed
}

# GATE PADS
# The upright nets of a tap's tree lie two inverters apart, about 0.3 ns, so
# after the move a gate's registers can still arrive far from the ungated
# registers: 2.59 to 3.42 ns against 2.64 to 3.01 at release 1.6's first
# run, 0.79 ns of skew. A gate whose registers come late moves to the latest
# upright net of its tap that arrives before its target, and every gate whose
# registers come early then gets buffers in front of its clock pin until they
# arrive within half a buffer of the taps' mean, lanes included.
proc pad_gates {block register_taps taps latency} {
  set trees {}
  foreach tap $register_taps {
    lassign [clock_balance::subtree [$block findInst $tap]] tap_nets tap_sinks upright
    set gates {}
    foreach net $upright {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
      }
    }
    lappend trees [list $upright $gates]
  }
  set aim [clock_balance::mean [lmap tap $taps { clock_balance::tap_arrival $tap $latency }]]
  set step $::clock_pad_delay
  set moved 0
  set pads 0
  set count 0
  foreach tree $trees {
    lassign $tree upright gates
    foreach gate $gates {
      set clock [$gate findITerm CLK]
      lassign [clock_balance::subtree $gate] gate_nets gate_sinks
      if {![llength $gate_sinks]} continue
      set arrival [clock_balance::mean [lmap iterm $gate_sinks { clock_balance::arrival $iterm }]]

      # Late gates
      if {$arrival - $aim > $step / 2} {
        set target [expr {[clock_balance::arrival $clock] - ($arrival - $aim)}]
        lassign [clock_balance::location $clock] x y
        set best ""
        set best_cost inf
        foreach net $upright {
          set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
          }]
          if {![llength $loads] || [llength $loads] >= $clock_balance::fanout} continue
          set net_arrival [clock_balance::arrival [lindex $loads 0]]
          if {$net_arrival > $target} continue
          lassign [clock_balance::location [$net getFirstOutput]] nx ny
          # A millimetre of wire weighs as much as half a nanosecond off target.
          set cost [expr {$target - $net_arrival + 0.5e-3 * (abs($nx - $x) + abs($ny - $y))}]
          if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
          }
        }
        if {$best ne ""} {
          $gate setPlacementStatus PLACED
          $clock disconnect
          $clock connect $best
          $gate setPlacementStatus FIRM
          estimate_parasitics -placement
          set arrival [clock_balance::mean [lmap iterm $gate_sinks { clock_balance::arrival $iterm }]]
          incr moved
        }
      }

      # Early gates
      set added 0
      while {$aim - $arrival > $step / 2 && $added < 10} {
        lassign [clock_balance::location $clock] x y
        set touch [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        set pad [insert_buffer -buffer_cell $clock_balance::pad_cell -load_pins [list [sta::db_to_sta_pin $clock]] \
          -location [list $x $y] -buffer_name clock_gate_pad_$count -net_name clock_gate_pad_${count}_net]
        $gate setDoNotTouch $touch
        [sta::sta_to_db_inst $pad] setDoNotTouch 1
        incr count
        incr added
        estimate_parasitics -placement
        set previous $arrival
        set arrival [clock_balance::mean [lmap iterm $gate_sinks { clock_balance::arrival $iterm }]]
        if {$arrival - $previous > 0.01} { set step [expr {$arrival - $previous}] }
      }
      incr pads $added
    }
  }
  set removed [remove_idle_tree_cells $block]
  puts "clock balance: gates aimed at [format %.3f $aim] ns, $moved moved earlier, $pads buffers in front of\
    gates, $removed tree cells left without a load removed"
}

# LANE TAPS AGAINST REGISTER TAPS
# Every tap that comes early gets buffers in front of it until it is within
# half a buffer of the latest.
proc balance_taps {taps latency} {
  set arrivals [dict create]
  foreach tap $taps { dict set arrivals $tap [clock_balance::tap_arrival $tap $latency] }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "clock balance: latest tap at [format %.3f $target] ns"
  foreach tap $taps {
    set pads 0
    set arrival [dict get $arrivals $tap]
    set step $::clock_pad_delay
    while {$target - $arrival > $step / 2 && $pads < 40} {
      clock_balance::add_pad $tap
      incr pads
      estimate_parasitics -placement
      set previous $arrival
      set arrival [clock_balance::tap_arrival $tap $latency]
      set step [expr {$arrival - $previous}]
    }
    puts "clock balance: $tap [format %.3f [dict get $arrivals $tap]] ns, $pads buffers, now [format %.3f $arrival] ns"
  }
}

set latency [clock_balance::lane_latency $::env(LANE_VIEWS)/mc_lane_slow.latency]
puts "clock balance: lane latency $latency ns"
set taps [concat $register_taps $lane_taps]
move_gates $block $register_taps 0
balance_taps $taps $latency
move_gates $block $register_taps 1
balance_taps $taps $latency
pad_gates $block $register_taps $taps $latency

# RING TREE
# Balanced against the core tree for shift, where both run on ref_clk.
set ring_pads 0
set skew [clock_balance::shift_skew]
set step $::clock_pad_delay
while {-$skew > $step / 2 && $ring_pads < 40} {
  clock_balance::add_ring_pad
  incr ring_pads
  estimate_parasitics -placement
  set previous $skew
  set skew [clock_balance::shift_skew]
  set step [expr {$skew - $previous}]
}
puts "clock balance: ring tree $ring_pads buffers, [format %+.3f $skew] ns against the core tree in shift"

# SRAMS
# Each SRAM clock pin joins the upright net of the register tree, near it and
# with room under the fanout limit, that arrives closest to sram_lead before the
# registers' mean. The SRAMs' read data take 5.6 ns at the slow corner while
# their address and write data have time to spare, so their clock leads. The
# lead counts into the subsystem's 0.7 ns of skew, with the lanes' latest
# registers about 0.2 ns after their mean: at 0.4 the skew was 0.82 ns.
set ::sram_lead 0.3    ;# ns
set nets {}
set sinks {}
foreach tap $register_taps {
  lassign [clock_balance::subtree [$block findInst $tap]] tap_nets tap_sinks upright
  lappend nets {*}$upright
  lappend sinks {*}$tap_sinks
}
set target [expr {[clock_balance::mean [lmap iterm $sinks { clock_balance::arrival $iterm }]] - $::sram_lead}]
set candidates [lmap net $nets {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {![llength $loads] || [llength $loads] >= $clock_balance::fanout} continue
  list $net [clock_balance::arrival [lindex $loads 0]] {*}[clock_balance::location [$net getFirstOutput]]
}]

foreach iterm [concat {*}[lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  lmap pin [$inst getITerms] {
    if {![string match *_CLK [[$pin getMTerm] getName]] || [$pin getNet] ne "NULL"} continue
    set pin
  }
}]] {
  lassign [clock_balance::location $iterm] x y
  set best ""
  set best_cost inf
  foreach entry $candidates {
    lassign $entry net arrival nx ny
    if {[llength [$net getITerms]] > $clock_balance::fanout} continue
    # A millimetre of wire weighs as much as half a nanosecond off target.
    set cost [expr {abs($arrival - $target) + 0.5e-3 * (abs($nx - $x) + abs($ny - $y))}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $iterm connect $best
  estimate_parasitics -placement
  puts [format "clock balance: %s/%s on %s at %.3f ns, aim %.3f ns" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [clock_balance::arrival $iterm] $target]
}

# CLK_OUT
# The port buffer of clk_out joins the upright net of the register tree from which
# clk_out arrives nearest the registers' mean arrival, since the port budgets
# outside count from there.
set clk_out_buffer [[[$block findBTerm clk_out] getNet] getFirstOutput]
set clk_out_buffer [lindex [lmap iterm [[$clk_out_buffer getInst] getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
  set iterm
}] 0]
set sinks {}
set candidates {}
foreach tap $register_taps {
  lassign [clock_balance::subtree [$block findInst $tap]] nets tap_sinks upright
  lappend sinks {*}$tap_sinks
  foreach net $upright {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] && [llength $loads] < $clock_balance::fanout} { lappend candidates [list $net [clock_balance::arrival [lindex $loads 0]]] }
  }
}
set mean [clock_balance::mean [lmap iterm $sinks { clock_balance::arrival $iterm }]]
proc port_arrival {} { get_property [get_ports clk_out] arrival_max_rise }

# The nearest candidates are tried in turn.
lassign [clock_balance::location $clk_out_buffer] port_x port_y
set nearest [lsort -real -index 1 [lmap entry $candidates {
  lassign [clock_balance::location [[lindex $entry 0] getFirstOutput]] x y
  list [lindex $entry 0] [expr {abs($x - $port_x) + abs($y - $port_y)}]
}]]
set best ""
set best_error 1e9
foreach entry [lrange $nearest 0 19] {
  set net [lindex $entry 0]
  if {[$clk_out_buffer getNet] ne "NULL"} { $clk_out_buffer disconnect }
  $clk_out_buffer connect $net
  estimate_parasitics -placement
  set error [expr {abs([port_arrival] - $mean)}]
  if {$error < $best_error} {
    set best $net
    set best_error $error
  }
}
$clk_out_buffer disconnect
$clk_out_buffer connect $best
estimate_parasitics -placement
puts "clock balance: clk_out from [$best getName] at [format %.3f [port_arrival]] ns,\
  registers' mean [format %.3f $mean] ns"

# REPAIR
source [file join [file dirname [info script]] post_cts.tcl]
