# Sign-off times one mode and one corner in each session. With two corners
# loaded, the register that the port budgets count from is chosen for both
# at once, which moved hold by up to 0.011 ns against sign-off's, so figures
# that must agree with sign-off's name one corner in REPORT_CORNERS and the
# mode in SIGNOFF_MODE.
if {[info exists ::env(REPORT_CORNERS)]} {
  set corners $::env(REPORT_CORNERS)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(REPORT_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
set out $::env(REPORT_DIR)
file mkdir $out

# LAYOUT
# REPORT_PARASITICS is placement, extracted (here, into REPORT_DIR) or the
# folder of an earlier extraction, which also holds the DEF and LEF that it
# read. From that folder the report runs in OpenROAD too.
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics in {placement extracted}} {
  read_db $::env(REPORT_ODB)
} else {
  foreach lef [lsort -dictionary [glob $parasitics/layout*.lef]] { read_lef $lef }
  read_def $parasitics/layout.def
}

# PARASITICS
# They are read before the constraints, which pick the register nearest the
# mean clock arrival for the port budgets, and again after them, since a
# load that the constraints set reaches a net's reduced model only when its
# parasitics are read again.
source [file join [file dirname [info script]] top_parasitics.tcl]
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "extracted"} {
  extract_corners $out $::env(REPORT_RULES) $corners
  set parasitics $out
} else {
  read_corners $parasitics $corners
}

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_corners $parasitics $corners
}

# TIMING
set report [open $out/timing.rpt w]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
puts $report "mode $mode"
foreach corner $corners {
  puts $report "setup wns $corner [worst_slack -max -corner $corner]"
  puts $report "setup tns $corner [total_negative_slack -max -corner $corner]"
  puts $report "hold wns $corner [worst_slack -min -corner $corner]"
  puts $report "hold tns $corner [total_negative_slack -min -corner $corner]"
}

# CLOCK
# Arrivals at the main clock's register pins (late at the slow corner, early
# at the fast one), at the lanes' pins, and at clk_out. In shift every
# register runs on ref_clk.
if {$mode eq "shift"} {
  set main_clock ref_clk
} else {
  set main_clock core_clk
}
set registers [all_registers -clock $main_clock -clock_pins]

# OpenSTA gives a port's arrival only through the port's pin
set clk_out [get_ports clk_out]
if {[info commands ::sta::get_port_pin] ne ""} {
  set clk_out [sta::get_port_pin $clk_out]
}
foreach corner $corners {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  set times [lmap pin $registers {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match {RM_*} $master] || $master eq "mc_lane"} continue
    get_property $pin $property
  }]
  if {![llength $times]} { error "no register of $main_clock has an arrival at the $corner corner" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "registers %s: %d pins, arrival %.3f to %.3f ns, mean %.3f ns" $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  foreach lane [lsort -unique [lmap inst [get_cells -filter "ref_name == mc_lane" *] { get_full_name $inst }]] {
    puts $report [format "  %s/clk %.3f ns" $lane [get_property [get_pins $lane/clk] $property]]
  }
  foreach pin [get_pins -hierarchical *u_macro/*_CLK] {
    puts $report [format "  %s %.3f ns" [get_full_name $pin] [get_property $pin $property]]
  }
  puts $report [format "  clk_out %.3f ns" [get_property $clk_out $property]]
}
close $report

# PATHS
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format end >> $out/timing.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end >> $out/timing.rpt
}
foreach corner $corners {
  set side [dict get {slow max fast min} $corner]
  report_checks -corner $corner -path_delay $side -group_path_count 3 -fields {fanout cap slew} >> $out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt
