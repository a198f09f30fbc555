# One mode at one corner, a session each, because with several corners loaded
# a generated clock's latency would mix them.
set out $::env(FLAT_OUT)
file mkdir $out

# DESIGN
# The hardened blocks come in as their own final netlists, so the top's
# instances of them are timed flat, cell by cell.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)

# PARASITICS
# Each block's file is read under every instance of the block, with the
# block's own net names. Each file is read once, ahead of the SDC, because
# OpenSTA adds a second read under -path to the first. The SDC sets its loads
# before it asks for the mean clock arrival, so they reach the nets' models.
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) { read_spef -path $instance $spef }

# CONSTRAINTS
# Read as sign-off reads them: the tree is built, so port budgets count from
# the registers' mean clock arrival, and every clock is propagated.
set ::clock_tree_built 1
foreach {name value} $::env(FLAT_VARIABLES) { set ::env($name) $value }
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) { source $sdc }
cd $out
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set summary [open summary.txt w]
puts $summary "cells [llength [get_cells -hierarchical * -filter is_hierarchical==0]]"
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  puts $summary "block $instance [llength [get_cells $instance/* -filter is_hierarchical==0]]"
}

# SLACK
proc worst {ends} {
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

foreach {side delay} {setup max hold min} {
  puts $summary "${side}_wns [worst_slack -$delay]"
  puts $summary "${side}_tns [total_negative_slack -$delay]"
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  puts $summary "${side}_failing [llength $failing]"
  set across [find_timing_paths -path_delay $delay -through [get_pins -of_objects [get_cells $::env(FLAT_BLOCKS)]] \
    -group_path_count 1 -sort_by_slack]
  puts $summary "${side}_boundary [worst $across]"
}

report_checks -path_delay max -group_path_count 20 -format end > paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> paths.rpt
report_checks -path_delay min -fields {slew cap fanout} >> paths.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells $::env(FLAT_BLOCKS)]] >> paths.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $::env(FLAT_BLOCKS)]] >> paths.rpt

# ANNOTATION
# A driver without parasitics counts only when its net has a load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    puts $summary "unannotated_unknown $name"
    incr bare
  } elseif {[llength [get_fanout -from $pin -pin_levels 1 -trace_arcs all]] > 1} {
    puts $summary "unannotated_loaded $name"
    incr bare
  }
}
puts $summary "unannotated $bare"

# CONSTRAINED
# An input that drives nothing is listed as an endpoint, and is no path.
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock > checks.rpt
foreach port [get_ports -filter "direction == input" *] {
  if {[llength [get_fanout -from $port -pin_levels 1 -trace_arcs all]] <= 1} { puts $summary "unloaded_input [get_full_name $port]" }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { puts $summary "clock_source [get_full_name $clock] [get_full_name $source]" }
}

# CLOCK SINKS
# Every register and macro clock pin that the clock reaches, with its early
# and late arrival. Clock gates and muxes pass the clock on, so they are no
# sinks.
if {[info exists ::env(FLAT_CLOCK)]} {
  set clock [get_clocks $::env(FLAT_CLOCK)]
  set port_registers {}
  set ports [get_ports $::env(FLAT_PORTS)]
  foreach pin [get_fanout -from [get_ports -quiet -filter "direction == input" $ports] -endpoints_only] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [get_ports -quiet -filter "direction == output" $ports] -startpoints_only] {
    # An input port can be a startpoint too, and it has no cell.
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    dict set port_registers [get_full_name $cell] 1
  }

  set sinks [open sinks.tsv w]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set clocks [lmap one [get_property $pin clocks] { get_full_name $one }]
    if {[get_full_name $clock] ni $clocks} continue
    set cell [get_cells -of_objects $pin]
    set passes 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} { set passes 1 }
    }
    if {$passes} continue
    set name [get_full_name $cell]
    puts $sinks [join [list sink [get_full_name $pin] [get_property $cell ref_name] [join $clocks ,] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [dict exists $port_registers $name]] \t]
  }
  foreach cell [get_cells -hierarchical * -filter "is_macro==1 || is_memory==1"] {
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock==1"]
    puts $sinks [join [list macro [get_full_name $cell] [get_property $cell ref_name] [llength $clock_pins]] \t]
  }
  foreach pin [get_pins -of_objects [get_cells $::env(FLAT_BLOCKS)] -filter "direction == input"] {
    if {[get_full_name $clock] ni [lmap one [get_property $pin clocks] { get_full_name $one }]} continue
    puts $sinks [join [list block_pin [get_full_name $pin] - - \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] 0] \t]
  }
  foreach port [get_ports -quiet $::env(FLAT_FORWARDED)] {
    set pin [sta::get_port_pin $port]
    puts $sinks [join [list forwarded [get_full_name $port] - - \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] 0] \t]
  }
  close $sinks
  puts $summary "port_registers [dict size $port_registers]"
}

puts $summary "end"
close $summary
