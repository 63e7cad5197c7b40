name,figure,value
hge,bench_cycles_per_sample,9.05
hge,bench_peak_cycles_per_sample,8
hge,cell_area_um2,8531.17
hge,core_area_um2,34506.8
hge,die_area_um2,36130.4
hge,excepted_endpoints,346
hge,exceptions,5
hge,hold_slack_ns,-0.174058
hge,max_delays_ns,1
hge,period_ns,1
hge,power_mw,55.9601
hge,setup_slack_ns,0.055251
hge,synth_cells,49488
hge,timed_endpoints,50082
hge,wire_length_um,352319
