name,figure,value
isc_lane,bench_interval_cycles,5595
isc_lane,bench_latency_cycles,27811
isc_lane,cell_area_um2,4362.64
isc_lane,core_area_um2,20440.1
isc_lane,die_area_um2,21829.3
isc_lane,excepted_endpoints,0
isc_lane,exceptions,3
isc_lane,hold_slack_ns,0.002651
isc_lane,period_ns,0.833334
isc_lane,power_mw,20.011
isc_lane,setup_slack_ns,0.005308
isc_lane,synth_cells,30160
isc_lane,timed_endpoints,17549
isc_lane,wire_length_um,200409
isc_top,bench_interval_cycles,5595
isc_top,bench_latency_cycles,27811
isc_top,cell_area_um2,5442.9
isc_top,core_area_um2,260674
isc_top,die_area_um2,266568
isc_top,excepted_endpoints,64
isc_top,exceptions,7
isc_top,hold_slack_ns,0.00302
isc_top,multicycles,11
isc_top,period_ns,0.833334
isc_top,power_mw,179.142
isc_top,setup_slack_ns,0.015808
isc_top,synth_cells,24310
isc_top,timed_endpoints,32713
isc_top,wire_length_um,762387
