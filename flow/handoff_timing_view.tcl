# One corner a session, because with several loaded the fast view would take
# the slow clock-to-output and hide hold misses at the level above.
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)
file mkdir $out

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS
# The views are written in the flow's mode, with the functional clocks and
# scan_en free, so that the scan ports keep their arcs. The driving cells are
# left out, because the timing model would count a driving cell into every arc.
unset -nocomplain ::env(SIGNOFF_MODE)
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
set kept {}
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  } elseif {[string index [string trimright $line] end] eq "\\"} {
    error "$::env(HANDOFF_SDC): a set_driving_cell that runs over several lines can't be left out"
  }
}
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "$::env(HANDOFF_SDC): a set_driving_cell is left after the filter"
}
set drivers_left_out [expr {[llength $lines] - [llength $kept]}]
puts "driving cells left out: $drivers_left_out lines"
set file [open $out/${design}_${corner}_without_drivers.sdc w]
puts -nonewline $file [join $kept \n]
close $file

# The parasitics come first, so that the port budgets count from the mean
# clock arrival over the extracted tree.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
# The copy looks for the lane's budget table beside the original.
set ::env(SDC_FILE) $::env(HANDOFF_SDC)
read_sdc $out/${design}_${corner}_without_drivers.sdc
set_propagated_clock [all_clocks]

# MODEL
# The level above brings its own latency up to the clock pins.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
write_sdc $out/${design}_$corner.sdc

# OUTPUT SLEWS
# For the arcs that the budgets give, where the clock starts inside the level.
set table [open $out/${design}_${corner}_outputs.tsv w]
foreach port [get_ports -filter "direction == output" *] {
  puts $table [join [list [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]] \t]
}
close $table
