# -----------------------------------------------------------------------------
# rc_global_route.tcl    Layer RC of the global-route estimate (generated)
# -----------------------------------------------------------------------------
# Written by scripts/fit_global_route_rc.py from the routed layouts
#   build/lcu_full2/6_final.def (sha256 d05a0f9acbe93fe7)
#   build/run006/6_final.def (sha256 66d680d0d2a49f35)
#   build/run007/6_final.def (sha256 1b32e8e95d1303b0)
#   build/run008/6_final.def (sha256 8e295f7d2ec3950c)
#   build/cts20/6_final.def (sha256 7ffa4a09a7872b53)
#   build/gr1/6_final.def (sha256 b98682b56312ff6a)
# and the layer values of rc_correlated.tcl. Values per um, in kilohm and fF.

# The global-route estimate reads these layer values, the placement
# estimate the wire values of the placement table. Each layer's value of
# that table (at the right of each line) is scaled: resistance by
# 0.7172 on M2, 0.4731 on M1 and M3, 1.0142 on M4 and M6 and
# 0.6691 on M5 and M7, capacitance by 0.8161.
# The capacitance factor gives the extracted wire capacitance of these
# layouts together. The ratio of lower to upper resistance gives the
# least mean absolute error of the wire delay per path over the 1,000
# worst routed paths of each, the ratio of horizontal to vertical the
# least mean error on the worst layout, and the scale no mean error over
# all of them. Global routes run longer than the detailed ones and reach
# pins through the gcell centres, which the factors of the lower layers
# take back. Vias keep the kit's values.
#                                                               placement table
set_layer_rc -layer M2 -resistance 0.021365 -capacitance 0.143192  ;# 0.029791 0.175468
set_layer_rc -layer M1 -resistance 0.014803 -capacitance 1e-10  ;# 0.031287 1e-10
set_layer_rc -layer M3 -resistance 0.014810 -capacitance 0.11528  ;# 0.031302 0.141264
set_layer_rc -layer M4 -resistance 0.018275 -capacitance 0.144427  ;# 0.018019 0.176981
set_layer_rc -layer M6 -resistance 0.012047 -capacitance 0.135552  ;# 0.011878 0.166106
set_layer_rc -layer M5 -resistance 0.012705 -capacitance 0.11422  ;# 0.018988 0.139966
set_layer_rc -layer M7 -resistance 0.008371 -capacitance 0.121485  ;# 0.012510 0.148868
