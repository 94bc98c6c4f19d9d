# -----------------------------------------------------------------------------
# pdn.tcl    Power grid from rails to the M9 mesh
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.7

# Mesh; the M9 straps are the block's supply pins. M7, M8 and M9 run at twice
# the M5 and M6 pitch, because at four times it most of the static drop lay
# between M6 and M8.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the cut spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The core's M5 straps cross the macros, whose supply pins run on M4
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
