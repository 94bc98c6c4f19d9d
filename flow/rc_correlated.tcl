# -----------------------------------------------------------------------------
# rc_correlated.tcl    Wire RC fitted to the block's extraction (generated)
# -----------------------------------------------------------------------------
# Written by scripts/correlate_rc.py from the routed layouts
#   build/trial2/6_final.def (sha256 ef0c929d89895170)
#   build/trial3/6_final.def (sha256 8657cd6730a486b1)
# extracted with the kit's rcx_patterns.rules. Values per um, in kilohm and fF.

# Layers, fitted to each routed net's extracted resistance and capacitance
# against its routed length on each layer. M1 carries no routed wire and
# keeps the rules' resistance and the kit's capacitance.
#                                                       signal um  clock um
set_layer_rc -layer M1 -resistance 0.031287 -capacitance 1e-10  ;#         0         0
set_layer_rc -layer M2 -resistance 0.029768 -capacitance 0.174215  ;#    209940     20936
set_layer_rc -layer M3 -resistance 0.031289 -capacitance 0.152726  ;#    377609     50940
set_layer_rc -layer M4 -resistance 0.018023 -capacitance 0.173135  ;#    284609     34861
set_layer_rc -layer M5 -resistance 0.018987 -capacitance 0.145108  ;#    245966     14452
set_layer_rc -layer M6 -resistance 0.011878 -capacitance 0.154341  ;#    154668     20891
set_layer_rc -layer M7 -resistance 0.012510 -capacitance 0.155995  ;#    114602      8328

# Vias, the kit's values. Extraction takes them from here, as the rules
# hold none, so they are not fitted.
#                                               signal     clock
set_layer_rc -via V1 -resistance 0.0172  ;#    615790     65510
set_layer_rc -via V2 -resistance 0.0172  ;#    832965     75458
set_layer_rc -via V3 -resistance 0.0172  ;#    296507     40673
set_layer_rc -via V4 -resistance 0.0118  ;#    102952     11322
set_layer_rc -via V5 -resistance 0.0118  ;#     43812      4403
set_layer_rc -via V6 -resistance 0.0082  ;#     20926      2298
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063

# Placement estimate, per um of its Steiner length in each direction.
# Capacitance spreads each direction's fitted wire over that length, with
# the pin shapes' share.
# Resistance is fitted on the net arcs of the worst routed paths of these
# layouts together. Its split between the directions gives the least mean
# error of the estimated wire delay per path on the worst of the layouts,
# and its scale no mean error over all of them. Wire and vias spread over
# the Steiner length would give about twice these values, but the via
# stacks at the pins hold much of the extracted resistance and little of
# the delay.
# Clock resistance is the fitted clock wire and vias spread the same way,
# times 0.267, which gives no mean error in clock arrival at the
# registers at the fast corner.
set_wire_rc -signal -h_resistance 0.015274 -v_resistance 0.030549 -h_capacitance 0.170080 -v_capacitance 0.147408
set_wire_rc -clock  -h_resistance 0.010604 -v_resistance 0.014323 -h_capacitance 0.156126 -v_capacitance 0.120036
