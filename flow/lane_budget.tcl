# One mode (SIGNOFF_MODE) and one corner a session, as for the final timing,
# so that the register nearest the mean clock arrival is chosen for that
# corner alone.
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_DIR)
file mkdir $out
define_corners $corner
foreach lib $::env(BUDGET_LIBS) { read_liberty -corner $corner $lib }

# LAYOUT
set layout $::env(BUDGET_LAYOUT)
foreach lef [lsort -dictionary [glob $layout/layout*.lef]] { read_lef $lef }
read_def $layout/layout.def

# PARASITICS AND CONSTRAINTS
# The parasitics are read again after the constraints, since a load that the
# constraints set reaches a net's reduced model only then.
read_spef -corner $corner $layout/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $layout/$corner.spef
write_sdc $out/constraints.sdc

# LANE CLOCK
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mc_lane" *] { get_full_name $cell }]]
if {![llength $lanes]} { error "lane budget: the top holds no mc_lane" }
set clocks {}
foreach lane $lanes {
  lappend clocks {*}[lmap clock [get_property [get_pins $lane/clk] clocks] { get_name $clock }]
}
set clocks [lsort -unique $clocks]
if {[llength $clocks] != 1} { error "lane budget: the lanes' clk pins carry '$clocks', not one clock" }
set clock [lindex $clocks 0]
set period [get_property [get_clocks $clock] period]

# OpenSTA has no query for a clock's uncertainty, so it is read back from the
# constraints as written.
set file [open $out/constraints.sdc]
set written [read $file]
close $file
foreach side {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$side (\\S+) $clock\$" $written -> uncertainty($side)]} {
    error "lane budget: no $side uncertainty on $clock in $out/constraints.sdc"
  }
}

set file [open $::env(BUDGET_LATENCY)]
set text [read $file]
close $file
if {![regexp -line {^mean ([0-9.]+)$} $text -> late_latency] || ![regexp -line {^early mean ([0-9.]+)$} $text -> early_latency]} {
  error "lane budget: $::env(BUDGET_LATENCY) lacks the mean or the early mean"
}

set report [open $out/figures.txt w]
puts $report "# Lane budget figures in ns, written by flow/lane_budget.tcl"
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "corner $corner"
puts $report "clock $clock"
puts $report [format "period %.4f" $period]
puts $report [format "uncertainty %.4f %.4f" $uncertainty(setup) $uncertainty(hold)]
puts $report [format "latency %.4f %.4f" $late_latency $early_latency]

# FIGURES
# A lane's mean register clock M is its clk pin's arrival plus the lane's
# mean latency, both late for the max figure and both early for the min one.
# An input figure is the latest (max) or earliest (min) data arrival at the
# pin less M.
#
# An output figure is the output delay D, counted from M, that the top's
# required times at the pin amount to. With an output delay the lane's data
# must leave by M + period - setup uncertainty - D and not before
# M + hold uncertainty - D. Setting these equal to the top's required times
# gives
#   D max = M + period - setup uncertainty - required max
#   D min = M + hold uncertainty - required min
# The required time at the pin is arrival plus slack (max) or arrival less
# slack (min), at the worse edge.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc figure {pin direction side mean} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {$direction eq "input" && [finite $arrival]} {
      lappend values $arrival
    } elseif {$direction eq "output" && [finite $arrival] && [finite $slack]} {
      lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {![llength $values]} { return unconstrained }
  if {$direction eq "input"} {
    set worst [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    return [format %.4f [expr {$worst - $mean}]]
  }
  set required [expr {$side eq "max" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
  if {$side eq "max"} {
    return [format %.4f [expr {$mean + $::period - $::uncertainty(setup) - $required}]]
  }
  format %.4f [expr {$mean + $::uncertainty(hold) - $required}]
}

foreach lane $lanes {
  set clock_pin [get_pins $lane/clk]
  set late_clock [get_property $clock_pin arrival_max_rise]
  set early_clock [get_property $clock_pin arrival_min_rise]
  if {![finite $late_clock] || ![finite $early_clock]} { error "lane budget: no clock arrival at $lane/clk" }
  set late_mean [expr {$late_clock + $late_latency}]
  set early_mean [expr {$early_clock + $early_latency}]
  puts $report [format "lane %s clk %.4f %.4f mean %.4f %.4f" $lane $late_clock $early_clock $late_mean $early_mean]

  foreach pin [get_pins -of_objects [get_cells $lane]] {
    set name [get_name $pin]
    if {$name eq "clk"} continue
    set direction [get_property $pin direction]
    set domains [lsort [lmap domain [get_property $pin clock_domains] { get_name $domain }]]
    puts $report [format "pin %s %s %s max %s min %s domains %s" $lane $name $direction \
      [figure $pin $direction max $late_mean] [figure $pin $direction min $early_mean] \
      [expr {[llength $domains] ? [join $domains ,] : "none"}]]
  }
}
puts $report end
close $report
puts "lane budget: $::env(SIGNOFF_MODE) $corner, [llength $lanes] lanes on $clock"
