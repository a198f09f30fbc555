name,figure,value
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
