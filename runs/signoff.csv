name,figure,value
lcu,bench_grant_port_bypass_max,7
lcu,bench_handoff_after_walk_cycles_max,18
lcu,bench_handoff_latency_cycles_max,27
lcu,bench_requests_per_cycle,2.669
lcu,bench_uncontended_judged,14759
lcu,bench_walker_grant_interval_cycles,2
lcu,bench_walker_grant_interval_cycles_max,2
lcu,cell_area_um2,16988.5
lcu,core_area_um2,40515.8
lcu,die_area_um2,42285
lcu,excepted_endpoints,59664
lcu,exceptions,11
lcu,hold_slack_ns,0.007746
lcu,max_delays_ns,20.584
lcu,multicycles,15
lcu,period_ns,1.176
lcu,power_mw,60.4827
lcu,setup_slack_ns,0.0153
lcu,synth_cells,78185
lcu,timed_endpoints,144293
lcu,wire_length_um,771442
