set options [dict merge {liberty {} lef {} blackboxes {} resets {} gating 0 threads 4} $argv]
foreach key {top out sdc sources} {
  if {![dict exists $options $key]} {
    error "usage: gatesyn tools/synth.tcl top TOP out DIR sdc FILE sources LIST\
      \[liberty LIST\] \[lef LIST\] \[blackboxes LIST\] \[resets LIST\] \[gating 0|1\] \[threads N\]"
  }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first Liberty file sets the units.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [dict get $options liberty] { read_liberty $lib }
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [dict get $options lef] { read_lef $lef }

# Scan flops are swapped in after the floorplan. The rest are the platform's
# exclusions, plus cells that hold no logic. The clock gate with a test enable
# is the only one in use.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dl*}

set_thread_count [dict get $options threads]

# REGISTERS
# Registers keep their names and polarity, so that sign-off can pair them with
# the RTL and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength [dict get $options resets]]} {
  set_reset_inputs [dict get $options resets]
}

# DESIGN
set blackboxes {}
foreach box [dict get $options blackboxes] { lappend blackboxes -blackbox $box }
read_rtl -top $top {*}$blackboxes {*}[dict get $options sources]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# CLOCK GATING
# Each group of registers that share an enable gets gates of at most 16
# registers, the group size that the layout's gate copies keep. Their test
# enable is tied low here and joined to scan_en with the scan flops.
set gating [dict get $options gating]
if {$gating} {
  set_clock_gating -cells sg13g2_slgcp_1 -max_bits 16
}

synthesize -stages $out/stages
if {$gating} {
  write_hints $out/hints
}

# RESULTS
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 -format end > $out/synth_timing.txt
report_checks -path_count 3 >> $out/synth_timing.txt
