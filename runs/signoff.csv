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
