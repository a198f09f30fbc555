set options [dict merge {threads 4} $argv]
foreach key {source out cells} {
  if {![dict exists $options $key]} {
    error "usage: gatesyn tools/patch_map.tcl source FILE out FILE cells LIST \[threads N\]"
  }
}

# LIBRARY
# Only the spare kinds may be used. The library needs a buffer for the mapper
# to start, and the spares' sg13g2_buf_8 serves.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use *
unset_dont_use [dict get $options cells]
set_port_buffer -none
set_thread_count [dict get $options threads]

# PATCH
read_rtl -top eco_patch [dict get $options source]
synthesize -goal area

write_netlist [dict get $options out]
report_cell_usage -flat > [file rootname [dict get $options out]]_cells.txt
