# -----------------------------------------------------------------------------
# route_adjustments.tcl    Global routing capacity held back on each layer
# -----------------------------------------------------------------------------
# Sourced by the flow set-up and by the layout figures script, which routes
# a layout again to time the global-route estimate.

# Capacity held back for the detailed router, most on the layers that carry
# the pin access and the rails
proc set_route_adjustments {} {
    set_global_routing_layer_adjustment M2 0.30
    set_global_routing_layer_adjustment M3 0.20
    set_global_routing_layer_adjustment M4-M7 0.10
}
