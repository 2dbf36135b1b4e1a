name,figure,value
dsc_link,bench_burst_pixels_per_kcycle,1999
dsc_link,bench_cycles,20317
dsc_link,bench_link_mpixels_per_s,1235
dsc_link,cell_area_um2,11236.7
dsc_link,core_area_um2,37464.8
dsc_link,die_area_um2,38323.2
dsc_link,excepted_endpoints,1526
dsc_link,exceptions,49
dsc_link,hold_slack_ns,0.007815
dsc_link,max_delays_ns,15.45
dsc_link,multicycles,-1
dsc_link,period_ns,1
dsc_link,power_mw,70.2891
dsc_link,setup_slack_ns,0.011395
dsc_link,synth_cells,84539
dsc_link,timed_endpoints,46317
dsc_link,wire_length_um,526735
