name,figure,value
plane,bench_mpix_s,95.6
plane,cell_area_um2,99191.4
plane,core_area_um2,804062
plane,die_area_um2,810432
plane,excepted_endpoints,0
plane,exceptions,4
plane,hold_slack_ns,0.016066
plane,period_ns,9.524
plane,power_mw,7.42129
plane,setup_slack_ns,0.150199
plane,synth_cells,3284
plane,timed_endpoints,5434
plane,wire_length_um,211796
