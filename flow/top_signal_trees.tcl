namespace eval signal_tree {
  variable fanout 8
  variable first_span 150.0    ;# um, doubled at each level
  variable cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

proc signal_tree::location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc signal_tree::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# Loads reached from a net through buffers and inverters, each with its
# polarity, and the buffers and inverters passed on the way.
proc signal_tree::collect {net} {
  set loads {}
  set passed {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && ![$inst isDoNotTouch]} {
        lappend passed $inst
        lappend queue [[output $inst] getNet] [expr {$kind eq "inv" ? !$parity : $parity}]
        continue
      }
      lappend loads [list $iterm $parity]
    }
  }
  list $loads $passed
}

# Splits points {item x y} into groups of at most fanout points and at most
# span in x plus y, halving the longer side each time.
proc signal_tree::split {points span fanout} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $fanout && $width + $height <= $span} { return [list $points] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split [lrange $sorted 0 [expr {$half - 1}]] $span $fanout] \
    [split [lrange $sorted $half end] $span $fanout]
}

# The nearest point on a row where a cell of the given width fits, so that
# a buffer meant for the middle of a group that spans a lane lands beside it.
proc signal_tree::on_row {x y width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best {}
  set best_distance inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + round(($row_x - [$box xMin]) / double($site)) * $site}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

proc signal_tree::new_buffer {name_stem master x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "${name_stem}_$index"] ne "NULL"} { incr index }
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master "${name_stem}_$index"]
  $inst setLocation {*}[on_row $x $y [$master getWidth]]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name_stem}_${index}_net"]
  [$inst findITerm X] connect $net
  return $inst
}

# Builds a buffer tree from net to the given load pins, level by level from
# the loads up, and leaves at most top_fanout pins on net. A group of one
# load gets no buffer of its own.
proc signal_tree::build {net loads name_stem top_fanout} {
  variable cells
  variable first_span
  variable fanout
  if {![llength $loads]} return
  set points [lmap iterm $loads { list $iterm {*}[location $iterm] }]
  set span $first_span
  set level 0
  while {1} {
    set groups [split $points $span $fanout]
    if {[llength $points] <= $top_fanout && [llength [split $points $span $top_fanout]] == 1} break
    set points {}
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend points [lindex $group 0]
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
      set buffer [new_buffer $name_stem [lindex $cells [expr {min($level, [llength $cells] - 1)}]] $x $y]
      set out [[$buffer findITerm X] getNet]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $out
      }
      lappend points [list [$buffer findITerm A] $x $y]
    }
    set span [expr {$span * 2}]
    incr level
  }
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Replaces the buffering of net by a tree from a strong root buffer beside its
# driver. The lanes' pins get their own branch, so that they wait behind no
# cluster of the top's registers.
proc signal_tree::rebuild {net name_stem} {
  lassign [collect $net] loads passed
  foreach entry $loads {
    if {[lindex $entry 1]} { error "signal_tree: $name_stem has a load of inverted polarity" }
  }
  foreach inst $passed {
    set out [[output $inst] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
  }
  set loads [lmap entry $loads { lindex $entry 0 }]

  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [location $driver] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
  }
  set root [new_buffer ${name_stem}_root sg13g2_buf_16 $x $y]
  set root_net [[$root findITerm X] getNet]
  foreach iterm $loads { $iterm disconnect }
  [$root findITerm A] connect $net

  set lane_pins [lmap iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] ne "mc_lane"} continue
    set iterm
  }]
  set others [lmap iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq "mc_lane"} continue
    set iterm
  }]
  foreach iterm $loads { $iterm connect $root_net }
  variable fanout
  build $root_net $lane_pins ${name_stem}_lanes 2
  build $root_net $others $name_stem [expr {$fanout - 2}]
  puts "signal_tree: $name_stem drives [llength $lane_pins] lane pins and [llength $others] other loads,\
    [llength $passed] old buffers removed"
}
