namespace eval scan {
  variable twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  }
  variable lanes_per_top_chain 4
}

proc scan::port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan: no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan::new_net {block stem} {
  set index 0
  while {[$block findNet "$stem$index"] ne "NULL"} { incr index }
  odb::dbNet_create $block "$stem$index"
}

proc scan::new_inst {block master stem near} {
  set index 0
  while {[$block findInst "$stem$index"] ne "NULL"} { incr index }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "$stem$index"]
  if {[$near getPlacementStatus] ne "NONE"} {
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
  }
  return $inst
}

# A new instance of the twin takes the old one's name, place and nets.
proc scan::swap_flops {block} {
  variable twins
  set db [ord::get_db]
  set enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  return $swapped
}

# Synthesis ties the test enable of the clock gates it infers low. Every gate
# opens in shift, as the RTL's own gates do.
proc scan::gate_test_enables {block} {
  set enable [port_net $block scan_en]
  set gates [lmap inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] ne "NULL"} continue
    set inst
  }]
  set joined 0
  set ties {}
  foreach gate $gates {
    set sce [$gate findITerm SCE]
    set old [$sce getNet]
    if {$old eq $enable} continue
    if {$old ne "NULL"} {
      $sce disconnect
      dict set ties [$old getName] $old
    }
    $sce connect $enable
    incr joined
  }

  # A tie cell left without a load goes with its net.
  dict for {name net} $ties {
    set pins [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $pins] != 1} continue
    set tie [[lindex $pins 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  return $joined
}

proc scan::flops {block} {
  lmap inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set inst
  }
}

proc scan::q_net {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [new_net $block scan_q] }
  return [$q getNet]
}

# Chain k ends at scan_out[k] in a lane. At the top its segment ends at
# scan_in[k mod 4] of lane k div 4, whose own chain reaches the top's scan_out[k].
proc scan::tails {block chains} {
  variable lanes_per_top_chain
  set lanes [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mc_lane"} continue
    set inst
  }]]
  set tails {}
  for {set k 0} {$k < $chains} {incr k} {
    if {[llength $lanes]} {
      set lane [lindex $lanes [expr {$k / $lanes_per_top_chain}]]
      lappend tails [$lane findITerm "scan_in\[[expr {$k % $lanes_per_top_chain}]\]"]
    } else {
      lappend tails [$block findBTerm "scan_out\[$k\]"]
    }
  }
  return $tails
}

# Frees every scan data input and chain tail. Lockup latches, their ties and
# scan nets left without a load go, and so does a tie cell that held a tail.
proc scan::unstitch {block tails} {
  foreach flop [flops $block] {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup* [$inst getName]] || [string match scan_tie* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach tail $tails {
    set net [$tail getNet]
    if {$net eq "NULL"} continue
    $tail disconnect
    set pins [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $pins] != 1} continue
    set tie [[lindex $pins 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_* [$net getName]] && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# A latch open while the ring clock is low holds the ring segment's last bit
# through the high phase, so that the core flop behind it can't catch it early.
proc scan::lockup {block net flop} {
  set latch [new_inst $block sg13g2_dllrq_1 scan_lockup $flop]
  set tie [new_inst $block sg13g2_tiehi scan_tie $flop]
  set high [new_net $block scan_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set out [new_net $block scan_lockup_q]
  [$latch findITerm Q] connect $out
  return $out
}

proc scan::link {block net flops} {
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [q_net $block $flop]
  }
  return $net
}

# Splits flops into equal vertical stripes, one per chain, and orders each
# stripe up its west half and down its east half, so that a chain starts and
# ends near the south edge, where the scan pins and the lanes' pins are.
proc scan::by_location {flops chains} {
  set ranked [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
  set size [expr {max(1, int(ceil([llength $ranked] / double($chains))))}]
  set result {}
  for {set k 0} {$k < $chains} {incr k} {
    set stripe [lrange $ranked [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend result [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $result
}

# Names as the timer prints them, since the database escapes brackets.
proc scan::plain {name} {
  string map {\\ ""} $name
}

proc scan::first_stage {flop} {
  regexp {u_\w*sync\w*\.stage1} [plain [$flop getName]]
}

# A segment must not end on a synchronizer's first stage, whose output would
# then reach a lockup latch or a port outside the scan mux, where the crossing
# check fails it. The nearest other flop of the segment takes the last place.
proc scan::off_first_stage {segment} {
  if {![llength $segment] || ![first_stage [lindex $segment end]]} { return $segment }
  for {set index [expr {[llength $segment] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $segment $index]
    if {![first_stage $flop]} {
      return [concat [lreplace $segment $index $index] [list $flop]]
    }
  }
  puts "scan: a segment of [llength $segment] synchronizer first stages ends a chain"
  return $segment
}

proc scan::ring_flops {} {
  if {![llength [get_clocks -quiet ring_clk]]} { return {} }
  lmap cell [all_registers -clock ring_clk -cells] { plain [get_full_name $cell] }
}

# Ring-domain flops head the top's segments, followed by a lockup latch.
proc scan::stitch {block} {
  set chains [llength [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    set bterm
  }]]
  set tails [tails $block $chains]
  unstitch $block $tails

  set ring_names [ring_flops]
  set ring {}
  set core {}
  foreach flop [flops $block] {
    if {[plain [$flop getName]] in $ring_names} { lappend ring $flop } else { lappend core $flop }
  }
  set ring_segments [by_location $ring $chains]
  set core_segments [by_location $core $chains]

  for {set k 0} {$k < $chains} {incr k} {
    set net [port_net $block "scan_in\[$k\]"]
    set segment [off_first_stage [lindex $ring_segments $k]]
    if {[llength $segment]} {
      set net [lockup $block [link $block $net $segment] [lindex $segment end]]
    }
    set net [link $block $net [off_first_stage [lindex $core_segments $k]]]
    [lindex $tails $k] connect $net
  }
  # Lockup latches and ties made after the grid need their supply pins joined.
  if {[llength [$block getGlobalConnects]]} { global_connect }
  puts "scan: [llength $ring] ring and [llength $core] core flops in $chains chains"
}
