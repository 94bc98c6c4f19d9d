# -----------------------------------------------------------------------------
# lcu_func.sdc    Functional mode constraints, also used by the flow
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 1176
set ring_period 10000
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source constraints/lcu_common.sdc

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# scan_en is left free here, so that the flow times and repairs the shift paths
# together with the functional ones. The shift mode holds it by case analysis.
set_input_delay  {*}$core_outside -max 530 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]

# scan_en changes only while the tester runs both clocks at the 10 ns shift
# period, so its paths get eight core periods (9.408 ns) and keep their hold
# check at the launch edge. The scan flush bench and the scan enable monitor
# assert at least 8.878 ns (9.408 ns less the 530 ps input delay) from a change
# to the next rising edge of clk or ring_clk.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold  7 -from [get_ports scan_en]

# The clock crossing bound of the common constraints outranks a multicycle, so
# the scan enables of chain 7 and of the ring clock gates get the same eight
# core periods from this more specific bound. Their hold check stays at the
# launch edge by a zero minimum delay, because the multicycle hold counts core
# periods against ring clock edges and would ask for arrival some 61 ns late.
set_max_delay [expr {8 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
set_min_delay 0 -from [get_ports scan_en] -to [get_clocks ring_clk]

# Chains 0 to 6 (clk)
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 530 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 590 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# Chain 7 (ring_clk)
set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]
