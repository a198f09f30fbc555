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

# Nets of the tree below a driver, and the clock pins at their ends.
proc clock_balance::subtree {driver} {
  set nets {}
  set sinks {}
  set queue [list [[output $driver] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        lappend queue [[output $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $nets $sinks
}

# Taps by the names that the clock tree step gave them.
proc clock_balance::taps {kind} {
  set pattern [expr {$kind eq "lane" ? {^clock_tap_u_lane\d$} : {^clock_tap_(south|north)\d$}}]
  lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    $inst getName
  }]
}

# The lane's clock latency from clk to its registers, midway between the
# shortest and the longest in its slow view, at the sharpest input edge, which
# a tap beside the pin comes close to.
proc clock_balance::lane_latency {library} {
  set text [read [set file [open $library]]]
  close $file
  set start [string first "pin(\"clk\")" $text]
  if {$start < 0} { set start [string first "pin(clk)" $text] }
  set latencies {}
  foreach side {min max} {
    if {![regexp -start $start "${side}_clock_tree_path;\[^\}\]*?cell_rise\[^\{\]*\{\\s*values\\(\"(\[-0-9.\]+)\[,\"\]" \
        $text -> latency]} {
      error "clock balance: no $side clock tree path for clk in $library"
    }
    lappend latencies $latency
  }
  mean $latencies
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
    -buffer_name clock_pad_$tap -net_name clock_pad_$tap]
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
