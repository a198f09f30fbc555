namespace eval clock_balance {
  variable pad_cell sg13g2_buf_4
  variable fanout 8
}

proc clock_balance::arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc clock_balance::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_balance::mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_balance::location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Nets of the tree below a driver, the clock pins at their ends, and the nets
# that carry the clock upright, behind an even number of the tree builder's
# inverters. The registers behind a clock gate count as sinks of the tap, with
# the gate's delay, but the nets behind a gate never carry the clock upright,
# since they stop with the gate's enable.
proc clock_balance::subtree {driver} {
  set nets {}
  set sinks {}
  set upright {}
  set queue [list [[output $driver] getNet] 0 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted gated]
    lappend nets $net
    if {!$inverted && !$gated} { lappend upright $net }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        set flip [string match sg13g2_inv_* $master]
        lappend queue [[output $inst] getNet] [expr {$inverted ^ $flip}] $gated
      } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet] $inverted 1
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $nets $sinks $upright
}

# Taps by the names that the clock tree step gave them.
proc clock_balance::taps {kind} {
  set pattern [expr {$kind eq "lane" ? {^clock_tap_u_lane\d$} : {^clock_tap_(south|north)\d$}}]
  lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    $inst getName
  }]
}

# The lane's mean clock latency from clk to its registers, measured on the
# routed lane at the edge that a tap gives its pin (flow/lane_latency.tcl).
proc clock_balance::lane_latency {file} {
  set text [read [set handle [open $file]]]
  close $handle
  if {![regexp -line {^mean ([0-9.]+)$} $text -> latency]} {
    error "clock balance: no mean latency in $file"
  }
  return $latency
}

# A lane's registers see its pin's arrival plus the lane's own latency, and
# the top's registers the mean arrival of their tap's tree.
proc clock_balance::tap_arrival {tap latency} {
  set block [ord::get_db_block]
  if {[string match clock_tap_u_lane* $tap]} {
    foreach iterm [[[[$block findInst $tap] findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { return [expr {[arrival $iterm] + $latency}] }
    }
  }
  lassign [subtree [$block findInst $tap]] nets sinks
  mean [lmap iterm $sinks { arrival $iterm }]
}

# The buffers chained in front of a tap, nearest the tap first.
proc clock_balance::pads {tap} {
  set block [ord::get_db_block]
  set found {}
  set inst [$block findInst $tap]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    lappend found $inst
  }
  return $found
}

# One more buffer in front of a tap's chain.
proc clock_balance::add_pad {tap} {
  variable pad_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain [pads $tap]
  set inst [expr {[llength $chain] ? [lindex $chain end] : [$block findInst $tap]}]
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  set pad [insert_buffer -buffer_cell $pad_cell -load_pins [list [sta::db_to_sta_pin [$inst findITerm A]]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_pad_$tap -net_name clock_pad_${tap}_net]
  $inst setDoNotTouch 1
  set pad [sta::sta_to_db_inst $pad]
  $pad setDoNotTouch 1
  return $pad
}

# The buffer of a tap's chain farthest from the tap goes, its input net
# taking its load.
proc clock_balance::remove_pad {tap} {
  set pad [lindex [pads $tap] end]
  if {$pad eq ""} { return 0 }
  set in [[$pad findITerm A] getNet]
  set out [[output $pad] getNet]
  set loads [lmap iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  foreach load $loads {
    set inst [$load getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $in
    $inst setDoNotTouch $touch
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
  return 1
}

# RING TREE IN SHIFT
# In shift both test clock multiplexers pass ref_clk, so the ring domain's
# registers and the core's run on one clock through two trees. The ring
# tree's root gets buffers behind its multiplexer until the two trees arrive
# together, counted from ref_clk at each multiplexer's input.
proc clock_balance::tree_mean {multiplexer clock} {
  set start [arrival [output $multiplexer]]
  mean [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[string match {RM_*} [get_property [get_property $pin instance] ref_name]]} continue
    if {[get_property [get_property $pin instance] ref_name] eq "mc_lane"} continue
    expr {[get_property $pin arrival_max_rise] - $start}
  }]
}

# How much later the ring tree's registers see ref_clk than the core's.
proc clock_balance::shift_skew {} {
  set core [clock_balance::multiplexer_of core]
  set ring [clock_balance::multiplexer_of ring]
  set core_in [arrival [$core findITerm A1]]
  set ring_in [arrival [$ring findITerm A1]]
  expr {$ring_in + [tree_mean $ring ring_clk] - $core_in - [tree_mean $core core_clk]}
}

# The test clock multiplexers by what they select in function: the PLL's
# output for the core, the ring_clk port for the ring.
proc clock_balance::multiplexer_of {domain} {
  set block [ord::get_db_block]
  set net [expr {$domain eq "core" ? [[[$block findInst u_pll] findITerm CLKOUT] getNet] : [[$block findBTerm ring_clk] getNet]}]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  error "clock balance: no test clock multiplexer for the $domain clock"
}

proc clock_balance::ring_pads {} {
  set found {}
  set net [[output [multiplexer_of ring]] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match clock_ring_pad* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    lappend found $next
    set net [[output $next] getNet]
  }
  return $found
}

proc clock_balance::add_ring_pad {} {
  variable pad_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set multiplexer [multiplexer_of ring]
  lassign [$multiplexer getLocation] x y
  set pad [insert_buffer -buffer_cell $pad_cell -net [sta::db_to_sta_net [[output $multiplexer] getNet]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_ring_pad -net_name clock_ring_pad_net]
  [sta::sta_to_db_inst $pad] setDoNotTouch 1
}

proc clock_balance::remove_ring_pad {} {
  set pad [lindex [ring_pads] 0]
  if {$pad eq ""} { return "" }
  set in [[$pad findITerm A] getNet]
  set out [[output $pad] getNet]
  foreach load [lmap iterm [$out getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] {
    set inst [$load getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $in
    $inst setDoNotTouch $touch
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
  return $in
}
