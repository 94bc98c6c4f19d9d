# -----------------------------------------------------------------------------
# rc_correlated.tcl    Wire RC fitted to the block's extraction (generated)
# -----------------------------------------------------------------------------
# Written by scripts/correlate_rc.py from build/lcu/6_final.def
# (sha256 1c015755dcb89552), extracted with the kit's rcx_patterns.rules.
# Values per um, in kilohm and fF.

# Layers, fitted to each routed net's extracted resistance and capacitance
# against its routed length on each layer. M1 carries no routed wire and
# keeps the rules' resistance and the kit's capacitance.
#                                                       signal um  clock um
set_layer_rc -layer M1 -resistance 0.031287 -capacitance 1e-10  ;#         0         0
set_layer_rc -layer M2 -resistance 0.029786 -capacitance 0.179318  ;#     97129      5132
set_layer_rc -layer M3 -resistance 0.031303 -capacitance 0.140072  ;#    164481      9976
set_layer_rc -layer M4 -resistance 0.018023 -capacitance 0.176993  ;#    148931      5914
set_layer_rc -layer M5 -resistance 0.018991 -capacitance 0.144094  ;#    111377      2606
set_layer_rc -layer M6 -resistance 0.011880 -capacitance 0.162895  ;#     95946      2302
set_layer_rc -layer M7 -resistance 0.012512 -capacitance 0.145384  ;#     51792      2134

# Vias, the kit's values. Extraction takes them from here, as the rules
# hold none, so they are not fitted. Each extracted via comes out within
# 1 ohm of its value, the wire end past the cut.
#                                               signal     clock
set_layer_rc -via V1 -resistance 0.0172  ;#    359300     22291
set_layer_rc -via V2 -resistance 0.0172  ;#    425068     22673
set_layer_rc -via V3 -resistance 0.0172  ;#    132688     10549
set_layer_rc -via V4 -resistance 0.0118  ;#     55867      2970
set_layer_rc -via V5 -resistance 0.0118  ;#     25311       841
set_layer_rc -via V6 -resistance 0.0082  ;#     11540       561
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063

# Placement estimate, per um of its Steiner length in each direction.
# Capacitance spreads each direction's fitted wire over that length, with
# the pin shapes' share. Resistance is the fitted wire and vias so spread,
# times 0.409, which brings the estimated wire delay of the 1000
# worst routed paths to the extracted one (before +109.8%). The via
# stacks at the load pins hold much of the extracted resistance but little
# of the delay, since each carries only its own pin's load.
set_wire_rc -signal -h_resistance 0.017850 -v_resistance 0.021396 -h_capacitance 0.173848 -v_capacitance 0.138834
set_wire_rc -clock  -h_resistance 0.023765 -v_resistance 0.028109 -h_capacitance 0.159522 -v_capacitance 0.120553
