# -----------------------------------------------------------------------------
# rc_global_route.tcl    Layer RC of the global-route estimate (generated)
# -----------------------------------------------------------------------------
# Written by scripts/fit_global_route_rc.py from the routed layouts
#   build/trial2/6_final.def (sha256 ef0c929d89895170)
#   build/trial3/6_final.def (sha256 8657cd6730a486b1)
# and the layer values of rc_correlated.tcl. Values per um, in kilohm and fF.

# The global-route estimate reads these layer values, the placement
# estimate the wire values of the placement table. Each layer's value of
# that table (at the right of each line) is scaled: resistance by
# 0.6361 on M1 to M3 and 1.1075 on M4 to M7, capacitance by 0.8205.
# The capacitance factor gives the extracted wire capacitance of these
# layouts together. The ratio of the resistance factors gives the least
# mean absolute error of the wire delay per path over the 1,000 worst
# routed paths of each, and their scale no mean error. Global routes run
# longer than the detailed ones and reach pins through the gcell centres,
# so the factors lie below one. Vias keep the kit's values.
#                                                               placement table
set_layer_rc -layer M1 -resistance 0.019902 -capacitance 1e-10  ;# 0.031287 1e-10
set_layer_rc -layer M2 -resistance 0.018935 -capacitance 0.142947  ;# 0.029768 0.174215
set_layer_rc -layer M3 -resistance 0.019903 -capacitance 0.125315  ;# 0.031289 0.152726
set_layer_rc -layer M4 -resistance 0.019961 -capacitance 0.142061  ;# 0.018023 0.173135
set_layer_rc -layer M5 -resistance 0.021028 -capacitance 0.119065  ;# 0.018987 0.145108
set_layer_rc -layer M6 -resistance 0.013155 -capacitance 0.12664  ;# 0.011878 0.154341
set_layer_rc -layer M7 -resistance 0.013855 -capacitance 0.127998  ;# 0.012510 0.155995
