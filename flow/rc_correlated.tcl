# -----------------------------------------------------------------------------
# rc_correlated.tcl    Wire RC fitted to the block's extraction (generated)
# -----------------------------------------------------------------------------
# Written by scripts/correlate_rc.py from the routed layouts
#   build/lcu_full2/6_final.def (sha256 d05a0f9acbe93fe7)
#   build/lcu/6_final.def (sha256 66d680d0d2a49f35)
# extracted with the kit's rcx_patterns.rules. Values per um, in kilohm and fF.

# Layers, fitted to each routed net's extracted resistance and capacitance
# against its routed length on each layer. M1 carries no routed wire and
# keeps the rules' resistance and the kit's capacitance.
#                                                       signal um  clock um
set_layer_rc -layer M1 -resistance 0.031287 -capacitance 1e-10  ;#         0         0
set_layer_rc -layer M2 -resistance 0.029784 -capacitance 0.173964  ;#    200457     14624
set_layer_rc -layer M3 -resistance 0.031302 -capacitance 0.142004  ;#    331443     19957
set_layer_rc -layer M4 -resistance 0.018020 -capacitance 0.177484  ;#    290793      9166
set_layer_rc -layer M5 -resistance 0.018988 -capacitance 0.141386  ;#    231561      5355
set_layer_rc -layer M6 -resistance 0.011879 -capacitance 0.163205  ;#    186725      4566
set_layer_rc -layer M7 -resistance 0.012510 -capacitance 0.149588  ;#    101943      3369

# Vias, the kit's values. Extraction takes them from here, as the rules
# hold none, so they are not fitted.
#                                               signal     clock
set_layer_rc -via V1 -resistance 0.0172  ;#    714174     44552
set_layer_rc -via V2 -resistance 0.0172  ;#    851427     47737
set_layer_rc -via V3 -resistance 0.0172  ;#    259533     15503
set_layer_rc -via V4 -resistance 0.0118  ;#    102581      4655
set_layer_rc -via V5 -resistance 0.0118  ;#     45775      1477
set_layer_rc -via V6 -resistance 0.0082  ;#     22012       908
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063

# Placement estimate, per um of its Steiner length in each direction.
# Capacitance spreads each direction's fitted wire over that length, with
# the pin shapes' share.
# Resistance is fitted on the net arcs of the worst routed paths of these
# layouts together. Its split between the directions gives the least mean
# absolute error of the estimated wire delay per path, and its scale no
# mean error. Wire and vias spread over the Steiner length would give about
# twice these values, but the via stacks at the pins hold much of the
# extracted resistance and little of the delay.
# Clock resistance is the fitted clock wire and vias spread the same way,
# times 0.178, which gives no mean error in clock arrival at the
# registers at the fast corner.
set_wire_rc -signal -h_resistance 0.022853 -v_resistance 0.021322 -h_capacitance 0.173164 -v_capacitance 0.139545
set_wire_rc -clock  -h_resistance 0.011157 -v_resistance 0.011208 -h_capacitance 0.172873 -v_capacitance 0.114401
