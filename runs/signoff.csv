name,figure,value
lcu,bench_requests_per_cycle,3.245
lcu,cell_area_um2,15222.7
lcu,core_area_um2,38075.2
lcu,die_area_um2,39779.8
lcu,excepted_endpoints,1516
lcu,exceptions,7
lcu,hold_slack_ns,0.013006
lcu,max_delays_ns,11.176
lcu,period_ns,1.176
lcu,power_mw,72.9329
lcu,setup_slack_ns,0.088091
lcu,synth_cells,85428
lcu,timed_endpoints,107576
lcu,wire_length_um,703139
