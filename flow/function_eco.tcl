# LOAD
read_db $::env(ECO_IN)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
file mkdir $out
set fanout_limit 8

proc location {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return {}
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "function eco: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "function eco: no instance $name" }
  return $inst
}

# UNUSED SPARES
# A spare is unused while its inputs are all on spare tie nets and its output
# has no net.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> column row kind]} continue
  if {[regexp {^tie(lo|hi)\d$} $kind]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set unused 0 }
    } elseif {$net eq "NULL" || ![regexp {^spare_\d+_\d+_(lo|hi)\d$} [$net getName]]} {
      set unused 0
    }
  }
  if {$unused} { dict lappend spares [regsub {^(inv|dff)\d$} $kind {\1}] $inst }
}
set spares_before [dict create]
dict for {kind insts} $spares { dict set spares_before $kind [llength $insts] }
set grid_rows [lsort -integer -unique [lmap inst [concat {*}[dict values $spares]] {
  lindex [split [$inst getName] _] 2
}]]

# PATCH CENTRE
# The spares are taken nearest the registers that the patch drives and the
# base nets that it reads.
set points {}
foreach root $patch_roots {
  set register [[ord::get_db_block] findInst [lindex $root 1]]
  if {$register ne "NULL"} { lappend points [location $register] }
}
foreach cut $patch_cuts {
  set place [driver_location [find_net [lindex $cut 1 0]]]
  if {$place ne ""} { lappend points $place }
}
set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]

proc take_spare {kind place} {
  global spares
  if {![dict exists $spares $kind] || ![llength [dict get $spares $kind]]} {
    error "function eco: no unused spare of kind $kind left"
  }
  set best {}
  foreach inst [dict get $spares $kind] {
    set gap [distance [location $inst] $place]
    if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $inst] }
  }
  set inst [lindex $best 1]
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $inst]
  return $inst
}

# Of the nets equal to a patch input, the one nearest the centre whose driver
# has room under the fanout limit
set added_loads [dict create]
proc pick_net {names place {leaves_only 0}} {
  global added_loads fanout_limit
  set best {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    if {$leaves_only} {
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] == 0} { set leaf 0 }
      }
      if {!$leaf} continue
    }
    set extra [expr {[dict exists $added_loads $name] ? [dict get $added_loads $name] : 0}]
    if {[loads $net] + $extra + 1 > $fanout_limit} continue
    set place_net [driver_location $net]
    if {$place_net eq ""} continue
    set gap [distance $place_net $place]
    if {[llength [$net getBTerms]]} { incr gap 1000000000 }
    if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $net] }
  }
  if {$best eq {}} { error "function eco: no net of [lrange $names 0 3] has room for another load" }
  set net [lindex $best 1]
  dict incr added_loads [$net getName]
  return $net
}

# CELLS ON SPARES
set placed [dict create]
set used {}
foreach cell $patch_cells {
  lassign $cell name kind pins
  set inst [take_spare $kind $centre]
  dict set placed $name $inst
  lappend used [list [$inst getName] $kind [[$inst getMaster] getName]]
}
set flop_cells [dict create]
foreach flop $patch_flops {
  set inst [take_spare dff $centre]
  dict set flop_cells [lindex $flop 0] $inst
  lappend used [list [$inst getName] dff [[$inst getMaster] getName] [lindex $flop 1]]
}

# ROUTING STATE
# The router starts its incremental mode before the edits, so that it sees
# which nets change.
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# NETS OF THE PATCH
set patch_nets [dict create]
foreach cut $patch_cuts {
  lassign $cut port names
  set group {}
  foreach cell $patch_cells {
    lassign $cell name kind pins
    foreach {pin net} $pins {
      if {$net eq $port} { lappend group [location [dict get $placed $name]] }
    }
  }
  if {![llength $group]} { set group [list $centre] }
  set place [list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]]
  dict set patch_nets $port [pick_net $names $place]
}
foreach flop $patch_flops {
  lassign $flop port register net_name
  dict set patch_nets $port [odb::dbNet_create $block $net_name]
}
set new_nets {}
proc patch_net {name} {
  global patch_nets new_nets block
  if {![dict exists $patch_nets $name]} {
    set net [odb::dbNet_create $block "eco_[string trim $name _]"]
    dict set patch_nets $name $net
    lappend new_nets $net
  }
  return [dict get $patch_nets $name]
}

# EDITS
# Spares and their tie nets are dont_touch. Each is freed for its own edit
# and held again after it.
set touched [dict create]
set cut_ties {}
proc rewire {iterm net} {
  global touched cut_ties
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    lappend cut_ties [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName]]
    set hold [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $hold
  }
  dict set touched [$net getName] $net
  $iterm connect $net
}

foreach cell $patch_cells {
  lassign $cell name kind pins
  set inst [dict get $placed $name]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    rewire [$inst findITerm $pin] [patch_net $net]
  }
  $inst setDoNotTouch 1
}

# New registers take their clock from a leaf of its tree near them, and their
# reset from the net of the reference register or an equal one.
set hookups {}
foreach flop $patch_flops {
  lassign $flop port register net_name clocks resets
  set inst [dict get $flop_cells $port]
  set place [location $inst]
  set clock [pick_net $clocks $place 1]
  set reference [find_inst $::env(ECO_RESET_LIKE)]
  set reset_name [[[$reference findITerm RESET_B] getNet] getName]
  if {$reset_name ni $resets} { error "function eco: $reset_name is not equal to the reset of $register" }
  if {[catch { pick_net [list $reset_name] $place } reset]} { set reset [pick_net $resets $place] }
  foreach root $patch_roots {
    if {[lindex $root 1] eq $register} { rewire [$inst findITerm D] [patch_net [lindex $root 3]] }
  }
  rewire [$inst findITerm CLK] $clock
  rewire [$inst findITerm RESET_B] $reset
  rewire [$inst findITerm Q] [dict get $patch_nets $port]
  lappend hookups [list [$inst getName] $register [$clock getName] [$reset getName]]
}

# Changed registers take their input from the patch
foreach root $patch_roots {
  lassign $root port register pin net
  if {$register in [lmap flop $patch_flops { lindex $flop 1 }]} continue
  set inst [find_inst $register]
  rewire [$inst findITerm $pin] [patch_net $net]
}

# ROUTING
# Only the touched nets lose their wires: the patch's nets, the tie nets
# that lost a spare's input, the bases nets that gained loads and the old
# inputs of changed registers.
# Wire by layer along each segment's centre line, and vias
proc layer_lengths {nets} {
  set lengths [dict create]
  set shape [odb::dbShape]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        dict incr lengths via
      } elseif {[$shape isSegment]} {
        set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        dict incr lengths [[$shape getTechLayer] getName] $length
      }
    }
  }
  return $lengths
}
set wire_before [layer_lengths $touched]

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Antennas are cured with metal bridges alone, since a diode would take the
# place of fill and change the base layers.
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -bridge_antennas -verbose 1
set antennas [check_antennas -report_file $out/antennas.rpt]

# REPORT
set report [open $out/function_eco.rpt w]
puts $report "base $::env(ECO_IN)"
puts $report "patch $::env(ECO_PATCH)"
puts $report ""
puts $report "spares used"
foreach item $used { puts $report "  [join $item { }]" }
puts $report ""
puts $report "new registers: spare, register, clock leaf, reset net"
foreach item $hookups { puts $report "  [join $item { }]" }
puts $report ""
puts $report "connections cut: pin, net (spare ties, and the old inputs of changed registers)"
foreach item $cut_ties { puts $report "  [join $item { }]" }
puts $report ""
puts $report "nets added"
foreach net $new_nets { puts $report "  [$net getName]" }
foreach flop $patch_flops { puts $report "  [lindex $flop 2]" }
puts $report ""
puts $report "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $report [format "  %-40s %d loads" $name [loads $net]]
}

puts $report ""
puts $report "wire on the touched nets by layer (um): before, after, added"
set wire_after [layer_lengths $touched]
foreach layer [lsort -unique [concat [dict keys $wire_before] [dict keys $wire_after]]] {
  if {$layer eq "via"} continue
  set old [expr {[dict exists $wire_before $layer] ? [dict get $wire_before $layer] / double($dbu) : 0}]
  set new [expr {[dict exists $wire_after $layer] ? [dict get $wire_after $layer] / double($dbu) : 0}]
  puts $report [format "  %-10s %10.2f %10.2f %+10.2f" $layer $old $new [expr {$new - $old}]]
}
foreach side {wire_before wire_after} {
  set count [set $side]
  puts $report "vias on the touched nets, [lindex [split $side _] 1]: [expr {[dict exists $count via] ? [dict get $count via] : 0}]"
}
puts $report ""
puts $report "spares by kind: unused before, used, left in grid rows [join $grid_rows {, }]"
dict for {kind insts} $spares_before {
  set left [lmap row $grid_rows {
    llength [lsearch -all -inline -regexp [lmap inst [dict get $spares $kind] { $inst getName }] "^spare_\\d+_${row}_"]
  }]
  puts $report [format "  %-6s %4d %4d   %s" $kind $insts [expr {$insts - [llength [dict get $spares $kind]]}] [join $left " "]]
}
puts $report ""
set violations 0
if {[file exists $out/route_drc.rpt]} { catch { set violations [exec grep -c violation $out/route_drc.rpt] } }
puts $report "router violations after the ECO: $violations"
puts $report "antenna violations: $antennas"
close $report

# The patch's cells and the inputs that it drives, for the slack report
set paths [open $out/paths.tcl w]
puts $paths "set eco_cells {[lmap item $used { lindex $item 0 }]}"
set ends [lmap root $patch_roots {
  set register [lindex $root 1]
  if {[dict exists $flop_cells [lindex [lsearch -inline -index 1 $patch_flops $register] 0]]} {
    set register [[dict get $flop_cells [lindex [lsearch -inline -index 1 $patch_flops $register] 0]] getName]
  }
  list $register [lindex $root 2]
}]
puts $paths "set eco_ends {$ends}"
close $paths

if {$antennas} { error "function eco: $antennas antenna violations left after bridging" }
write_db $::env(ECO_OUT)
