define_corners slow fast
foreach lib $::env(REPORT_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(REPORT_FAST) { read_liberty -corner fast $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set out $::env(REPORT_DIR)
file mkdir $out

# A floorplan is judged by a global route of the placed top, before the clock
# tree, with the routing hook of the flow: layers, reserves and diodes.
source $::env(FASTROUTE_TCL)
source $::env(GLOBAL_ROUTE_HOOK)
pin_access
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 0 -verbose -allow_congestion

estimate_parasitics -global_routing
set report [open $out/timing.rpt w]
puts $report "setup wns [worst_slack -max -corner slow]"
puts $report "setup tns [total_negative_slack -max -corner slow]"
close $report
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $out/timing.rpt
