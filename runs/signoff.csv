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
isc_top,bench_interval_cycles,5595
isc_top,bench_latency_cycles,27811
isc_top,cell_area_um2,4664.27
isc_top,core_area_um2,260674
isc_top,die_area_um2,266568
isc_top,excepted_endpoints,64
isc_top,exceptions,7
isc_top,hold_slack_ns,-0.015868
isc_top,multicycles,11
isc_top,period_ns,0.833334
isc_top,power_mw,177.928
isc_top,setup_slack_ns,-2.03318
isc_top,synth_cells,23074
isc_top,timed_endpoints,30108
isc_top,wire_length_um,737561
