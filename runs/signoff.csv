name,figure,value
ickworth_mc,bench_mb_cycles,208
ickworth_mc,cell_area_um2,392281
ickworth_mc,core_area_um2,5.07724e+06
ickworth_mc,die_area_um2,5.07724e+06
ickworth_mc,excepted_endpoints,5642
ickworth_mc,exceptions,17
ickworth_mc,hold_slack_ns,0.05659
ickworth_mc,max_delays_ns,84.519
ickworth_mc,period_ns,37.037
ickworth_mc,power_mw,147.099
ickworth_mc,setup_slack_ns,0.214419
ickworth_mc,synth_cells,15519
ickworth_mc,timed_endpoints,21662
ickworth_mc,wire_length_um,2.8664e+06
mc_lane,bench_mb_cycles,208
mc_lane,cell_area_um2,543598
mc_lane,core_area_um2,889891
mc_lane,die_area_um2,897475
mc_lane,excepted_endpoints,0
mc_lane,exceptions,2
mc_lane,hold_slack_ns,0.072494
mc_lane,period_ns,7.482
mc_lane,power_mw,29.0614
mc_lane,setup_slack_ns,0.536229
mc_lane,synth_cells,22959
mc_lane,timed_endpoints,31288
mc_lane,wire_length_um,1.53076e+06
