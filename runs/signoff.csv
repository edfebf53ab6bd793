name,figure,value
cumbia_ofmt,bench_d2_pixels_per_kcycle,7989
cumbia_ofmt,cell_area_um2,12245.4
cumbia_ofmt,core_area_um2,38582.6
cumbia_ofmt,die_area_um2,40333.4
cumbia_ofmt,excepted_endpoints,943
cumbia_ofmt,exceptions,9
cumbia_ofmt,hold_slack_ns,0.004534
cumbia_ofmt,multicycles,1
cumbia_ofmt,period_ns,0.938
cumbia_ofmt,power_mw,71.5459
cumbia_ofmt,setup_slack_ns,0.030439
cumbia_ofmt,synth_cells,63960
cumbia_ofmt,timed_endpoints,97736
cumbia_ofmt,wire_length_um,585853
