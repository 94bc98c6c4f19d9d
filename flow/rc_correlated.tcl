# -----------------------------------------------------------------------------
# rc_correlated.tcl    Wire RC fitted to the block's extraction (generated)
# -----------------------------------------------------------------------------
# Written by scripts/correlate_rc.py from the routed layouts
#   build/lcu_full2/6_final.def (sha256 d05a0f9acbe93fe7)
#   build/run006/6_final.def (sha256 66d680d0d2a49f35)
#   build/run007/6_final.def (sha256 1b32e8e95d1303b0)
#   build/run008/6_final.def (sha256 8e295f7d2ec3950c)
#   build/cts20/6_final.def (sha256 7ffa4a09a7872b53)
#   build/gr1/6_final.def (sha256 b98682b56312ff6a)
# extracted with the kit's rcx_patterns.rules. Values per um, in kilohm and fF.

# Layers, fitted to each routed net's extracted resistance and capacitance
# against its routed length on each layer. M1 carries no routed wire and
# keeps the rules' resistance and the kit's capacitance.
#                                                       signal um  clock um
set_layer_rc -layer M1 -resistance 0.031287 -capacitance 1e-10  ;#         0         0
set_layer_rc -layer M2 -resistance 0.029791 -capacitance 0.175468  ;#    603715     50456
set_layer_rc -layer M3 -resistance 0.031302 -capacitance 0.141264  ;#    987308     60540
set_layer_rc -layer M4 -resistance 0.018019 -capacitance 0.176981  ;#    878131     24467
set_layer_rc -layer M5 -resistance 0.018988 -capacitance 0.139966  ;#    683995     14882
set_layer_rc -layer M6 -resistance 0.011878 -capacitance 0.166106  ;#    564364     13144
set_layer_rc -layer M7 -resistance 0.012510 -capacitance 0.148868  ;#    294844      8743

# Vias, the kit's values. Extraction takes them from here, as the rules
# hold none, so they are not fitted.
#                                               signal     clock
set_layer_rc -via V1 -resistance 0.0172  ;#   2113171    134208
set_layer_rc -via V2 -resistance 0.0172  ;#   2530882    146319
set_layer_rc -via V3 -resistance 0.0172  ;#    774113     39323
set_layer_rc -via V4 -resistance 0.0118  ;#    297873     12031
set_layer_rc -via V5 -resistance 0.0118  ;#    133126      4072
set_layer_rc -via V6 -resistance 0.0082  ;#     61233      2257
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
# times 0.179, which gives no mean error in clock arrival at the
# registers at the fast corner.
set_wire_rc -signal -h_resistance 0.033003 -v_resistance 0.014365 -h_capacitance 0.174193 -v_capacitance 0.138558
set_wire_rc -clock  -h_resistance 0.011565 -v_resistance 0.011034 -h_capacitance 0.175848 -v_capacitance 0.114673
