define_corners slow fast
foreach lib $::env(REPORT_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(REPORT_FAST) { read_liberty -corner fast $lib }
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set out $::env(REPORT_DIR)
file mkdir $out
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  source [file join [file dirname [info script]] top_parasitics.tcl]
  extract_corners $out $::env(REPORT_RULES)
} else {
  estimate_parasitics -placement
}
set report [open $out/timing.rpt w]

# TIMING
foreach corner {slow fast} {
  puts $report "setup wns $corner [worst_slack -max -corner $corner]"
  puts $report "setup tns $corner [total_negative_slack -max -corner $corner]"
  puts $report "hold wns $corner [worst_slack -min -corner $corner]"
  puts $report "hold tns $corner [total_negative_slack -min -corner $corner]"
}

# CLOCK
# Arrivals at the core clock's register pins (late at the slow corner, early
# at the fast one), at the lanes' pins, and at clk_out.
set registers [all_registers -clock core_clk -clock_pins]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set times [lmap pin $registers {
    if {[string match {RM_*} [get_property [get_property $pin instance] ref_name]]} continue
    if {[get_property [get_property $pin instance] ref_name] eq "mc_lane"} continue
    get_property $pin $property
  }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "registers %s: %d pins, arrival %.3f to %.3f ns, mean %.3f ns" $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  foreach lane [lsort -unique [lmap inst [get_cells -filter "ref_name == mc_lane" *] { get_full_name $inst }]] {
    puts $report [format "  %s/clk %.3f ns" $lane [get_property [get_pins $lane/clk] $property]]
  }
  foreach pin [get_pins -hierarchical *u_macro/*_CLK] {
    puts $report [format "  %s %.3f ns" [get_full_name $pin] [get_property $pin $property]]
  }
  puts $report [format "  clk_out %.3f ns" [get_property [get_ports clk_out] $property]]
}
close $report

report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $out/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $out/timing.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format end >> $out/timing.rpt
report_checks -corner slow -path_delay min -group_path_count 5 -format end >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt
