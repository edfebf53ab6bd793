name,figure,value
cumbia_ofmt,bench_d2_pixels_per_kcycle,7989
cumbia_ofmt,cell_area_um2,12500.3
cumbia_ofmt,core_area_um2,39104
cumbia_ofmt,die_area_um2,40866.4
cumbia_ofmt,excepted_endpoints,945
cumbia_ofmt,exceptions,9
cumbia_ofmt,hold_slack_ns,0.002802
cumbia_ofmt,multicycles,1
cumbia_ofmt,period_ns,0.938
cumbia_ofmt,power_mw,71.3259
cumbia_ofmt,setup_slack_ns,0.028183
cumbia_ofmt,synth_cells,72727
cumbia_ofmt,timed_endpoints,95966
cumbia_ofmt,wire_length_um,590311
