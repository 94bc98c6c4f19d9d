# -----------------------------------------------------------------------------
# rc_correlated.tcl    Wire RC fitted to the block's extraction (generated)
# -----------------------------------------------------------------------------
# Written by scripts/correlate_rc.py from build/lcu/6_final.def
# (sha256 d05a0f9acbe93fe7), extracted with the kit's rcx_patterns.rules.
# Values per um, in kilohm and fF.

# Layers, fitted to each routed net's extracted resistance and capacitance
# against its routed length on each layer. M1 carries no routed wire and
# keeps the rules' resistance and the kit's capacitance.
#                                                       signal um  clock um
set_layer_rc -layer M1 -resistance 0.031287 -capacitance 1e-10  ;#         0         0
set_layer_rc -layer M2 -resistance 0.029790 -capacitance 0.172431  ;#     99523      7258
set_layer_rc -layer M3 -resistance 0.031300 -capacitance 0.142424  ;#    165946      9841
set_layer_rc -layer M4 -resistance 0.018021 -capacitance 0.179048  ;#    145171      4601
set_layer_rc -layer M5 -resistance 0.018989 -capacitance 0.14282  ;#    116292      2740
set_layer_rc -layer M6 -resistance 0.011880 -capacitance 0.16442  ;#     95504      2188
set_layer_rc -layer M7 -resistance 0.012510 -capacitance 0.149293  ;#     52389      1686

# Vias, the kit's values. Extraction takes them from here, as the rules
# hold none, so they are not fitted. Each extracted via comes out within
# 1 ohm of its value, the wire end past the cut.
#                                               signal     clock
set_layer_rc -via V1 -resistance 0.0172  ;#    356580     22286
set_layer_rc -via V2 -resistance 0.0172  ;#    423312     23864
set_layer_rc -via V3 -resistance 0.0172  ;#    129876      7893
set_layer_rc -via V4 -resistance 0.0118  ;#     52872      2502
set_layer_rc -via V5 -resistance 0.0118  ;#     24052       752
set_layer_rc -via V6 -resistance 0.0082  ;#     12253       475
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063

# Placement estimate, per um of its Steiner length in each direction.
# Capacitance spreads each direction's fitted wire over that length, with
# the pin shapes' share. Resistance is the fitted wire and vias so spread,
# times 0.461, which brings the estimated wire delay of the 1000
# worst routed paths to the extracted one (before +94.2%). The via
# stacks at the load pins hold much of the extracted resistance but little
# of the delay, since each carries only its own pin's load.
set_wire_rc -signal -h_resistance 0.020040 -v_resistance 0.023750 -h_capacitance 0.173907 -v_capacitance 0.140274
set_wire_rc -clock  -h_resistance 0.029418 -v_resistance 0.029141 -h_capacitance 0.176992 -v_capacitance 0.112639
