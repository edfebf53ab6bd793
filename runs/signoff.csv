name,figure,value
cumbia_ofmt,bench_d2_pixels_per_kcycle,7989
cumbia_ofmt,cell_area_um2,12263.4
cumbia_ofmt,core_area_um2,38842.9
cumbia_ofmt,die_area_um2,40599.5
cumbia_ofmt,excepted_endpoints,957
cumbia_ofmt,exceptions,11
cumbia_ofmt,hold_slack_ns,0.004701
cumbia_ofmt,multicycles,6
cumbia_ofmt,period_ns,0.938
cumbia_ofmt,power_mw,71.4283
cumbia_ofmt,setup_slack_ns,0.039071
cumbia_ofmt,synth_cells,64069
cumbia_ofmt,timed_endpoints,97751
cumbia_ofmt,wire_length_um,575024
