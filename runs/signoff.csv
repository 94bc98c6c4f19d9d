name,figure,value
lcu,bench_grant_port_bypass_max,7
lcu,bench_handoff_after_walk_cycles_max,18
lcu,bench_handoff_latency_cycles_max,30
lcu,bench_requests_per_cycle,2.649
lcu,bench_uncontended_judged,14892
lcu,bench_walker_grant_interval_cycles,2
lcu,bench_walker_grant_interval_cycles_max,2
lcu,cell_area_um2,16796.3
lcu,core_area_um2,40515.8
lcu,die_area_um2,42285
lcu,excepted_endpoints,58866
lcu,exceptions,10
lcu,hold_slack_ns,0.009492
lcu,max_delays_ns,20.584
lcu,multicycles,15
lcu,period_ns,1.176
lcu,power_mw,59.4942
lcu,setup_slack_ns,0.068645
lcu,synth_cells,76683
lcu,timed_endpoints,142306
lcu,wire_length_um,773014
