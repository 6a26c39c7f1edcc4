name,figure,value
duc_band,bench_cycles,1018
duc_band,cell_area_um2,5653.29
duc_band,core_area_um2,9797.76
duc_band,die_area_um2,10245.7
duc_band,excepted_endpoints,0
duc_band,exceptions,3
duc_band,hold_slack_ns,0.005753
duc_band,period_ns,0.93
duc_band,power_mw,22.469
duc_band,setup_slack_ns,0.078046
duc_band,synth_cells,40958
duc_band,timed_endpoints,23057
duc_band,wire_length_um,154697
loquat_duc,bench_cycles,11671
loquat_duc,bench_lane_samples_per_cycle,2
loquat_duc,cell_area_um2,5197.97
loquat_duc,core_area_um2,169314
loquat_duc,die_area_um2,172158
loquat_duc,excepted_endpoints,932
loquat_duc,exceptions,19
loquat_duc,hold_slack_ns,0.00053
loquat_duc,max_delays_ns,4.93
loquat_duc,multicycles,-1
loquat_duc,period_ns,0.93
loquat_duc,power_mw,243.061
loquat_duc,setup_slack_ns,0.000979
loquat_duc,synth_cells,24778
loquat_duc,timed_endpoints,23708
loquat_duc,wire_length_um,318879
