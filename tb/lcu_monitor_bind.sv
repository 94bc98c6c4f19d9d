// -----------------------------------------------------------------------------
// lcu_monitor_bind.sv    Internal-state monitors bound into the design
// -----------------------------------------------------------------------------

bind lcu_top lcu_latency_monitor u_latency_monitor (.*);
bind lcu_top lcu_walk_monitor #(.WALKERS(WALKERS)) u_walk_monitor (.*);
bind lcu_top lcu_scan_enable_monitor u_scan_enable_monitor (.*);
