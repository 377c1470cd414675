name,figure,value
isc_lane,bench_interval_cycles,5595
isc_lane,bench_latency_cycles,27811
isc_lane,cell_area_um2,4212.7
isc_lane,core_area_um2,20440.1
isc_lane,die_area_um2,21829.3
isc_lane,excepted_endpoints,0
isc_lane,exceptions,3
isc_lane,hold_slack_ns,0.003604
isc_lane,period_ns,0.833334
isc_lane,power_mw,19.9975
isc_lane,setup_slack_ns,0.020462
isc_lane,synth_cells,30174
isc_lane,timed_endpoints,17549
isc_lane,wire_length_um,198568
