name,figure,value
hematite_acq,bench_grid_cycles,65566
hematite_acq,bench_lanes,3
hematite_acq,cell_area_um2,1.0001e+06
hematite_acq,core_area_um2,4.68496e+06
hematite_acq,die_area_um2,4.78199e+06
hematite_acq,excepted_endpoints,21176
hematite_acq,exceptions,18
hematite_acq,hold_slack_ns,0.091718
hematite_acq,hypotheses_per_lane_cycle,0.999542
hematite_acq,max_delays_ns,28.696
hematite_acq,period_ns,8.696
hematite_acq,power_mw,72.8475
hematite_acq,setup_slack_ns,0.368311
hematite_acq,synth_cells,38921
hematite_acq,timed_endpoints,62933
hematite_acq,wire_length_um,3.06008e+06
hematite_acq_eco,bench_grid_cycles,65566
hematite_acq_eco,bench_lanes,3
hematite_acq_eco,cell_area_um2,1.0001e+06
hematite_acq_eco,core_area_um2,4.68496e+06
hematite_acq_eco,die_area_um2,4.78199e+06
hematite_acq_eco,excepted_endpoints,21176
hematite_acq_eco,exceptions,18
hematite_acq_eco,hold_slack_ns,0.091718
hematite_acq_eco,hypotheses_per_lane_cycle,0.999542
hematite_acq_eco,max_delays_ns,28.696
hematite_acq_eco,period_ns,8.696
hematite_acq_eco,power_mw,72.8492
hematite_acq_eco,setup_slack_ns,0.12308
hematite_acq_eco,synth_cells,38921
hematite_acq_eco,timed_endpoints,62933
hematite_acq_eco,wire_length_um,3.06083e+06
