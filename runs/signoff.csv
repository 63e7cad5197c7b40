name,figure,value
hge,bench_cycles_per_sample,9.05
hge,bench_peak_cycles_per_sample,8
hge,cell_area_um2,8211.31
hge,core_area_um2,33312.4
hge,die_area_um2,34908
hge,excepted_endpoints,350
hge,exceptions,5
hge,hold_slack_ns,0.00303
hge,max_delays_ns,1
hge,period_ns,1
hge,power_mw,55.5756
hge,setup_slack_ns,0.031123
hge,synth_cells,49311
hge,timed_endpoints,50107
hge,wire_length_um,364222
hge_1g2,bench_cycles_per_sample,9.05
hge_1g2,bench_peak_cycles_per_sample,8
hge_1g2,cell_area_um2,8088.56
hge_1g2,core_area_um2,33312.4
hge_1g2,die_area_um2,34908
hge_1g2,excepted_endpoints,350
hge_1g2,exceptions,5
hge_1g2,hold_slack_ns,0.003057
hge_1g2,max_delays_ns,0.833
hge_1g2,period_ns,0.833
hge_1g2,power_mw,45.0789
hge_1g2,setup_slack_ns,0.005545
hge_1g2,synth_cells,46505
hge_1g2,timed_endpoints,50852
hge_1g2,wire_length_um,366690
