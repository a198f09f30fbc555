# LANE CLOCK LATENCY
# The top balances each lane's clock pin against its own registers, so it
# needs the lane's mean clock latency from clk to its registers on the routed
# lane, at the edge that the top's tap gives the pin. The timing view states
# only the shortest and longest latency, at a sharp edge, and midway between
# them the top's lanes came about 0.2 ns after its own registers.
set out $::env(LATENCY_OUT)
foreach lib $::env(LATENCY_LIBS) { read_liberty $lib }
read_db $::env(LATENCY_ODB)

set ::env(SDC_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)
set_clock_latency -source 0 [all_clocks]
set_input_transition $::env(LATENCY_CLOCK_SLEW) [get_ports clk]

# Late arrivals serve the top's clock balance and setup, early ones hold
set late {}
set early {}
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
  set late_arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  foreach arrival [list $late_arrival $early_arrival] {
    if {$arrival eq "" || abs($arrival) > 1e9} { error "lane latency: no clock arrival at [get_full_name $pin]" }
  }
  lappend late $late_arrival
  lappend early $early_arrival
}
if {![llength $late]} { error "lane latency: no register clock pins" }
set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
set early_mean [expr {[tcl::mathop::+ {*}$early] / double([llength $early])}]
set file [open $out w]
puts $file "# Mean clock latency from clk to the lane's registers, in ns, written by flow/lane_latency.tcl"
puts $file "# at a clock slew of $::env(LATENCY_CLOCK_SLEW) ns on clk, from late arrivals and then from early ones."
puts $file [format "registers %d" [llength $late]]
puts $file [format "mean %.4f" $mean]
puts $file [format "min %.4f" [tcl::mathfunc::min {*}$late]]
puts $file [format "max %.4f" [tcl::mathfunc::max {*}$late]]
puts $file [format "early mean %.4f" $early_mean]
puts $file [format "early min %.4f" [tcl::mathfunc::min {*}$early]]
puts $file [format "early max %.4f" [tcl::mathfunc::max {*}$early]]
close $file
puts "lane latency: [llength $late] registers, mean [format %.3f $mean] ns, early mean [format %.3f $early_mean] ns"
