# -----------------------------------------------------------------------------
# lcu_shift.sdc    Scan shift mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 10000
set ring_period 10000
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Scan enable held high for the whole shift, so the chains and the test pins
# of the clock gates are the only paths of scan_en.
set_case_analysis 1 [get_ports scan_en]

source constraints/lcu_common.sdc

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 6 (clk)
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

# Chain 7 (ring_clk)
set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]
