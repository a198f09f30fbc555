# LOAD
# Setup is judged at the slow corner on maximum wires and hold at the fast
# corner on minimum wires, as sign-off judges them.
define_corners slow fast
foreach lib $::env(ECO_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

set out $::env(ECO_DIR)
file mkdir $out

# PARASITICS
# The kit's extraction rules are nominal, so the corners scale their
# capacitance by the spread of the kit's other rule sets.
source [file join [file dirname [info script]] cut_resistance.tcl]
proc extract {out} {
  set_kit_cut_resistances
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $out/nominal.spef
  set file [open $out/nominal.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $out/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $out/$corner.spef
  }
}

proc report_state {out name} {
  set report [open $out/$name.rpt w]
  puts $report "setup wns [worst_slack -max -corner slow]"
  puts $report "setup tns [total_negative_slack -max -corner slow]"
  puts $report "hold wns [worst_slack -min -corner fast]"
  puts $report "hold tns [total_negative_slack -min -corner fast]"
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/$name.rpt
  report_checks -corner slow -path_delay max -group_path_count 5 -format end >> $out/$name.rpt
  report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $out/$name.rpt
  report_checks -corner slow -path_delay max -fields {cap slew fanout} >> $out/$name.rpt
}

define_process_corner -ext_model_index 0 X
extract $out
report_state $out before

# REPAIR
# Setup is mended under a margin of its own. Hold is held to the flow's own margin here,
# because this is the first stage that times the fast corner on minimum
# wires. The repairs before routing estimate both corners on one set of wire
# values, which gave the cache write data 0.09 ns more hold slack than the
# extracted wires leave.
# Cells that stay are locked, so that the placer moves only new and resized
# ones, and only their nets are routed again.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set failing [expr {[worst_slack -max -corner slow] < $setup_margin || [worst_slack -min -corner fast] < $hold_margin}]
if {$failing} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # Nets on a new, resized or moved cell lose their wires and are routed again.
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "eco: [llength $touched] cells new or resized, [dict size $nets] nets routed again"

  extract $out
  report_state $out after
} else {
  puts "eco: no end is under $setup_margin ns of setup or $hold_margin ns of hold, the routed database is kept"
}

write_db $::env(ECO_OUT)
