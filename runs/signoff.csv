name,figure,value
lcu,bench_grant_port_bypass_max,7
lcu,bench_handoff_after_walk_cycles_max,18
lcu,bench_handoff_latency_cycles_max,21
lcu,bench_requests_per_cycle,2.672
lcu,bench_uncontended_judged,14715
lcu,bench_walker_grant_interval_cycles,2
lcu,bench_walker_grant_interval_cycles_max,2
lcu,cell_area_um2,16958.6
lcu,core_area_um2,40515.8
lcu,die_area_um2,42285
lcu,excepted_endpoints,59680
lcu,exceptions,11
lcu,hold_slack_ns,0.009736
lcu,max_delays_ns,20.584
lcu,multicycles,15
lcu,period_ns,1.176
lcu,power_mw,59.6841
lcu,setup_slack_ns,0.023857
lcu,synth_cells,77630
lcu,timed_endpoints,144317
lcu,wire_length_um,780040
