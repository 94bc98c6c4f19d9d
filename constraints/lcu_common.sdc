# -----------------------------------------------------------------------------
# lcu_common.sdc    Ports, derates and crossings of both modes
# -----------------------------------------------------------------------------
# Times in ps, capacitance in fF. The mode file creates the clocks and sets
# core_period before this file is sourced.

# -----------------------------------------------------------------------------
# Clock margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock pins are held to 80 ps, a characterization point of every clock pin
# table in the library, so their delays and checks are read inside the tables.
set_max_transition -clock_path 80 [all_clocks]

# -----------------------------------------------------------------------------
# Port electrical environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way in place
# of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Request and grant ports (clk)
set request_inputs  [get_ports {req*_valid req*_data[*] gnt*_ready}]
set request_outputs [get_ports {req*_ready gnt*_valid gnt*_data[*]}]
set_input_delay  {*}$core_outside -max 530 $request_inputs
set_input_delay  {*}$core_outside -min 0   $request_inputs
set_output_delay {*}$core_outside -max 590 $request_outputs
set_output_delay {*}$core_outside -min 0   $request_outputs

# Register ring ports (ring_clk)
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The ring bridge holds its data words stable while a control bit passes a
# two-flop synchronizer, so every path between the clocks is bounded to one
# core period with the tree latency left out. Hold is not checked from the
# bridge registers that launch the crossing, the synchronizer sources and the
# held words of each side. Other paths between the clocks keep it, since
# scan_en has its input delay on clk and reaches registers of both clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set core_sources [get_cells {u_ring_bridge.core_ready_source* u_ring_bridge.write_ack*
                             u_ring_bridge.refresh_request* u_ring_bridge.refresh_address_hold*
                             u_ring_bridge.refresh_data_hold*}]
set ring_sources [get_cells {u_ring_bridge.ring_active* u_ring_bridge.write_request*
                             u_ring_bridge.refresh_ack* u_ring_bridge.write_address_hold*
                             u_ring_bridge.write_data_hold*}]
set_false_path -hold -from $core_sources -to [get_clocks ring_clk]
set_false_path -hold -from $ring_sources -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Asynchronous reset inputs
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n arrive at any time and reach only the first stage of
# their reset synchronizers, so they get the same bound as a crossing and no
# hold check. The zero input delay only ties each to its own clock.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
