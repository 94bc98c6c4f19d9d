name,figure,value
lcu,bench_requests_per_cycle,3.245
lcu,cell_area_um2,15302
lcu,core_area_um2,38043.5
lcu,die_area_um2,39747.4
lcu,excepted_endpoints,1516
lcu,exceptions,7
lcu,hold_slack_ns,0.015142
lcu,max_delays_ns,11.176
lcu,period_ns,1.176
lcu,power_mw,72.9394
lcu,setup_slack_ns,0.060613
lcu,synth_cells,84920
lcu,timed_endpoints,107576
lcu,wire_length_um,696820
