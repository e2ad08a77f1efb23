name,figure,value
lens_warper,bench_cycles_per_pixel,4
lens_warper,cell_area_um2,11212.7
lens_warper,core_area_um2,62942.7
lens_warper,die_area_um2,65673
lens_warper,excepted_endpoints,1700
lens_warper,exceptions,18
lens_warper,hold_slack_ns,0.011805
lens_warper,max_delays_ns,14.1324
lens_warper,period_ns,0.941176
lens_warper,power_mw,111.992
lens_warper,setup_slack_ns,0.040041
lens_warper,synth_cells,60436
lens_warper,timed_endpoints,52772
lens_warper,wire_length_um,536446
lens_warper_1200,bench_cycles_per_pixel,4
lens_warper_1200,cell_area_um2,11533.1
lens_warper_1200,core_area_um2,62942.7
lens_warper_1200,die_area_um2,65673
lens_warper_1200,excepted_endpoints,1808
lens_warper_1200,exceptions,18
lens_warper_1200,hold_slack_ns,0.011107
lens_warper_1200,max_delays_ns,13.9167
lens_warper_1200,period_ns,0.833333
lens_warper_1200,power_mw,119.8
lens_warper_1200,setup_slack_ns,0.027191
lens_warper_1200,synth_cells,61932
lens_warper_1200,timed_endpoints,53410
lens_warper_1200,wire_length_um,551003
lens_warper_eco,bench_cycles_per_pixel,4
lens_warper_eco,cell_area_um2,11350.1
lens_warper_eco,core_area_um2,62942.7
lens_warper_eco,die_area_um2,65673
lens_warper_eco,excepted_endpoints,1808
lens_warper_eco,exceptions,18
lens_warper_eco,hold_slack_ns,0.011623
lens_warper_eco,max_delays_ns,14.1324
lens_warper_eco,period_ns,0.941176
lens_warper_eco,power_mw,112.125
lens_warper_eco,setup_slack_ns,0.047886
lens_warper_eco,synth_cells,60661
lens_warper_eco,timed_endpoints,53168
lens_warper_eco,wire_length_um,549158
lens_warper_eco14,bench_cycles_per_pixel,4
lens_warper_eco14,cell_area_um2,11350.1
lens_warper_eco14,core_area_um2,62942.7
lens_warper_eco14,die_area_um2,65673
lens_warper_eco14,excepted_endpoints,1808
lens_warper_eco14,exceptions,18
lens_warper_eco14,hold_slack_ns,0.011641
lens_warper_eco14,max_delays_ns,14.1324
lens_warper_eco14,period_ns,0.941176
lens_warper_eco14,power_mw,112.126
lens_warper_eco14,setup_slack_ns,0.047886
lens_warper_eco14,synth_cells,60744
lens_warper_eco14,timed_endpoints,53168
lens_warper_eco14,wire_length_um,549533
lens_warper_m128,bench_cycles_per_pixel,4
lens_warper_m128,cell_area_um2,11507.5
lens_warper_m128,core_area_um2,62942.7
lens_warper_m128,die_area_um2,65673
lens_warper_m128,excepted_endpoints,1808
lens_warper_m128,exceptions,18
lens_warper_m128,hold_slack_ns,0.008664
lens_warper_m128,max_delays_ns,13.9167
lens_warper_m128,period_ns,0.833333
lens_warper_m128,power_mw,147.198
lens_warper_m128,setup_slack_ns,0.030075
lens_warper_m128,synth_cells,61450
lens_warper_m128,timed_endpoints,53570
lens_warper_m128,wire_length_um,524454
