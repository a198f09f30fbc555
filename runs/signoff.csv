name,figure,value
ickworth_mc,bench_mb_cycles,208
ickworth_mc,bench_traffic_end_ns,396610
ickworth_mc,bench_traffic_start_ns,22795.1
ickworth_mc,cell_area_um2,382933
ickworth_mc,core_area_um2,858991
ickworth_mc,die_area_um2,4.61458e+06
ickworth_mc,excepted_endpoints,670
ickworth_mc,exceptions,18
ickworth_mc,hold_slack_ns,0.096076
ickworth_mc,max_delays_ns,84.519
ickworth_mc,period_ns,37.037
ickworth_mc,power_mw,50.6531
ickworth_mc,setup_slack_ns,0.18093
ickworth_mc,synth_cells,12557
ickworth_mc,timed_endpoints,19490
ickworth_mc,wire_length_um,2.79899e+06
mc_lane,bench_traffic_end_ns,135907
mc_lane,bench_traffic_start_ns,101.007
mc_lane,cell_area_um2,539697
mc_lane,core_area_um2,881817
mc_lane,die_area_um2,889277
mc_lane,excepted_endpoints,0
mc_lane,exceptions,2
mc_lane,hold_slack_ns,0.125515
mc_lane,period_ns,7.482
mc_lane,power_mw,9.2786
mc_lane,setup_slack_ns,0.170609
mc_lane,synth_cells,18029
mc_lane,timed_endpoints,32010
mc_lane,wire_length_um,1.44671e+06
