# -----------------------------------------------------------------------------
# rc_global_route.tcl    Layer RC of the global-route estimate (generated)
# -----------------------------------------------------------------------------
# Written by scripts/fit_global_route_rc.py from the routed layouts
#   build/lcu_full2/6_final.def (sha256 d05a0f9acbe93fe7)
#   build/run006/6_final.def (sha256 66d680d0d2a49f35)
# and the layer values of rc_correlated.tcl. Values per um, in kilohm and fF.

# The global-route estimate reads these layer values, the placement
# estimate the wire values of the placement table. Each layer's value of
# that table (at the right of each line) is scaled: resistance by
# 0.5918 on M1 to M3 and 0.7808 on M4 to M7, capacitance by 0.8152.
# The capacitance factor gives the extracted wire capacitance of these
# layouts together. The ratio of the resistance factors gives the least
# mean absolute error of the wire delay per path over the 1,000 worst
# routed paths of each, and their scale no mean error. Global routes run
# longer than the detailed ones and reach pins through the gcell centres,
# so the factors lie below one. Vias keep the kit's values.
#                                                               placement table
set_layer_rc -layer M1 -resistance 0.018514 -capacitance 1e-10  ;# 0.031287 1e-10
set_layer_rc -layer M2 -resistance 0.017625 -capacitance 0.141818  ;# 0.029784 0.173964
set_layer_rc -layer M3 -resistance 0.018523 -capacitance 0.115764  ;# 0.031302 0.142004
set_layer_rc -layer M4 -resistance 0.014070 -capacitance 0.144688  ;# 0.018020 0.177484
set_layer_rc -layer M5 -resistance 0.014826 -capacitance 0.11526  ;# 0.018988 0.141386
set_layer_rc -layer M6 -resistance 0.009275 -capacitance 0.133047  ;# 0.011879 0.163205
set_layer_rc -layer M7 -resistance 0.009768 -capacitance 0.121947  ;# 0.012510 0.149588
