# LOAD
# One mode and one corner a session, on the final layout and the parasitics
# that the final report extracted.
set corners $::env(REPORT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(REPORT_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
set parasitics $::env(REPORT_PARASITICS)
foreach lef [lsort -dictionary [glob $parasitics/layout*.lef]] { read_lef $lef }
read_def $parasitics/layout.def
source [file join [file dirname [info script]] top_parasitics.tcl]
read_corners $parasitics $corners
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_corners $parasitics $corners
source $::env(ECO_PATHS)

# PATHS THROUGH THE PATCH
set mode $::env(SIGNOFF_MODE)
set report [open $::env(ECO_SLACK) a]
set outputs {}
foreach cell $eco_cells {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] { lappend outputs $pin }
}
# Paths are read at once, since the timer frees them at its next search.
proc worst {paths best} {
  foreach path $paths {
    set slack [get_property $path slack]
    if {$best eq {} || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

set ends [lmap end $eco_ends { get_pins [lindex $end 0]/[lindex $end 1] }]
set starts [get_cells [lmap end $eco_ends { lindex $end 0 }]]
foreach corner $corners {
  foreach side {max min} {
    set kind [dict get {max setup min hold} $side]
    set best [worst [find_timing_paths -path_delay $side -corner $corner -through $outputs \
      -group_path_count 1000 -endpoint_path_count 1] {}]
    set best [worst [find_timing_paths -path_delay $side -corner $corner -to $ends \
      -group_path_count 100 -endpoint_path_count 1] $best]
    set best [worst [find_timing_paths -path_delay $side -corner $corner -from $starts \
      -group_path_count 100 -endpoint_path_count 1] $best]
    if {$best eq {}} {
      puts $report "slack $mode $corner $kind: no timed path through the patch"
    } else {
      lassign $best slack from to
      puts $report [format "slack %s %s %s: %.3f ns, worst path %s to %s" $mode $corner $kind $slack $from $to]
    }
  }
}
close $report
