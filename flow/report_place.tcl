define_corners slow fast
foreach lib $::env(REPORT_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(REPORT_FAST) { read_liberty -corner fast $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

# Sign-off and the floorplan check read the placed level as DEF.
write_def $::env(REPORT_DEF)

# TIMING
# Setup at the slow corner, hold at the fast one, wires from the placement.
set report [open $out/place_timing.rpt w]
puts $report "setup wns [worst_slack -max -corner slow]"
puts $report "setup tns [total_negative_slack -max -corner slow]"
puts $report "hold wns [worst_slack -min -corner fast]"
puts $report "hold tns [total_negative_slack -min -corner fast]"
close $report
report_design_area >> $out/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $out/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $out/place_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $out/place_timing.rpt

# CHECKS
# Unconstrained endpoints, illegal cells or macros and supply pins off their
# grid stop the flow.
set failures {}
set block [ord::get_db_block]

# A clock forwarded on an output port is a clock, not an endpoint.
check_setup -verbose -unconstrained_endpoints > $out/place_checks.rpt
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set listing [split [read [set file [open $out/place_checks.rpt]]] \n]
close $file
foreach line $listing {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name] || $name in $clock_ports} continue
  lappend failures "unconstrained endpoint $name"
}

if {[catch {check_placement -verbose -report_file_name $out/place_legal.rpt} message]} {
  lappend failures "illegal placement: $message"
}

set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$macro getName] leaves the die"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$macro getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] [$macro getName]] < 0} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -error_file $out/grid_[$net getName].rpt} message]} {
    lappend failures "supply net [$net getName] is not in one piece: $message"
  }
}

set summary [open $out/place_failures.rpt w]
puts $summary [join $failures \n]
close $summary
if {[llength $failures]} {
  puts "placement checks failed:\n[join [lrange $failures 0 19] \n]"
  exit 1
}
puts "placement checks passed"
