--timescale 1ns/1ps
rtl/lcu_pkg.sv
rtl/lcu_sync.sv
rtl/lcu_reset_sync.sv
rtl/lcu_clock_gate.sv
rtl/lcu_sram_256x64.sv
rtl/lcu_sram_256x32.sv
rtl/lcu_ingress.sv
rtl/lcu_switch.sv
rtl/lcu_bank.sv
rtl/lcu_wait_ctrl.sv
rtl/lcu_free_list.sv
rtl/lcu_walker.sv
rtl/lcu_job_switch.sv
rtl/lcu_grant_switch.sv
rtl/lcu_regs.sv
rtl/lcu_ring_bridge.sv
rtl/lcu_ring_node.sv
rtl/lcu_top.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/lcu_ref_model.sv
tb/lcu_tb.sv
tb/lcu_latency_monitor.sv
tb/lcu_walk_monitor.sv
tb/lcu_scan_enable_monitor.sv
tb/lcu_monitor_bind.sv
tb/lcu_ring_harness.sv
tb/lcu_port_harness.sv
tb/lcu_ring_bench.sv
tb/lcu_walk_race_tb.sv
tb/lcu_dirty_halves_tb.sv
tb/lcu_reset_edge_tb.sv
tb/lcu_walker_rate_tb.sv
tb/lcu_slot_write_tb.sv
