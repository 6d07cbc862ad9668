name,figure,value
hematite_acq,bench_grid_cycles,65566
hematite_acq,bench_lanes,3
hematite_acq,cell_area_um2,997759
hematite_acq,core_area_um2,4.68496e+06
hematite_acq,die_area_um2,4.78199e+06
hematite_acq,excepted_endpoints,20376
hematite_acq,exceptions,18
hematite_acq,hold_slack_ns,0.063133
hematite_acq,hypotheses_per_lane_cycle,0.999542
hematite_acq,max_delays_ns,28.696
hematite_acq,period_ns,8.696
hematite_acq,power_mw,48.3336
hematite_acq,setup_slack_ns,0.274315
hematite_acq,synth_cells,44392
hematite_acq,timed_endpoints,52561
hematite_acq,wire_length_um,3.66364e+06
hematite_acq_eco,bench_grid_cycles,65566
hematite_acq_eco,bench_lanes,3
hematite_acq_eco,cell_area_um2,997759
hematite_acq_eco,core_area_um2,4.68496e+06
hematite_acq_eco,die_area_um2,4.78199e+06
hematite_acq_eco,excepted_endpoints,20376
hematite_acq_eco,exceptions,18
hematite_acq_eco,hold_slack_ns,0.063133
hematite_acq_eco,hypotheses_per_lane_cycle,0.999542
hematite_acq_eco,max_delays_ns,28.696
hematite_acq_eco,period_ns,8.696
hematite_acq_eco,power_mw,48.3342
hematite_acq_eco,setup_slack_ns,0.231018
hematite_acq_eco,synth_cells,44392
hematite_acq_eco,timed_endpoints,52561
hematite_acq_eco,wire_length_um,3.66908e+06
hematite_acq_eco_mf1,bench_grid_cycles,65566
hematite_acq_eco_mf1,bench_lanes,3
hematite_acq_eco_mf1,cell_area_um2,997759
hematite_acq_eco_mf1,core_area_um2,4.68496e+06
hematite_acq_eco_mf1,die_area_um2,4.78199e+06
hematite_acq_eco_mf1,excepted_endpoints,20376
hematite_acq_eco_mf1,exceptions,18
hematite_acq_eco_mf1,hold_slack_ns,0.063133
hematite_acq_eco_mf1,hypotheses_per_lane_cycle,0.999542
hematite_acq_eco_mf1,max_delays_ns,28.696
hematite_acq_eco_mf1,period_ns,8.696
hematite_acq_eco_mf1,power_mw,48.3363
hematite_acq_eco_mf1,setup_slack_ns,0.215559
hematite_acq_eco_mf1,synth_cells,44500
hematite_acq_eco_mf1,timed_endpoints,52561
hematite_acq_eco_mf1,wire_length_um,3.67342e+06
hematite_acq_mf1,bench_grid_cycles,65566
hematite_acq_mf1,bench_lanes,3
hematite_acq_mf1,cell_area_um2,997759
hematite_acq_mf1,core_area_um2,4.68496e+06
hematite_acq_mf1,die_area_um2,4.78199e+06
hematite_acq_mf1,excepted_endpoints,20376
hematite_acq_mf1,exceptions,18
hematite_acq_mf1,hold_slack_ns,0.063133
hematite_acq_mf1,hypotheses_per_lane_cycle,0.999542
hematite_acq_mf1,max_delays_ns,28.696
hematite_acq_mf1,period_ns,8.696
hematite_acq_mf1,power_mw,48.3358
hematite_acq_mf1,setup_slack_ns,0.274315
hematite_acq_mf1,synth_cells,44500
hematite_acq_mf1,timed_endpoints,52561
hematite_acq_mf1,wire_length_um,3.66799e+06
