# =============================================================================
# fastroute.tcl   Global routing layers and capacity
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowded Metal2 slows detailed routing most, so global routing leaves it the
# most spare capacity. Metal3 keeps less in reserve, because the mouths of
# the energy channels and the banks' pin edges overflow on horizontal tracks.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
