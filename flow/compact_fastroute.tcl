# =============================================================================
# compact_fastroute.tcl   Global routing layers and capacity, release 2.0
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The smaller outline packs the same logic at about 61% of the free area, and
# its first global route overflowed mostly on Metal2 (4,479 of 7,009 tracks)
# at 41% average use. The base's reserve on Metal2 and Metal3 was set for the
# detailed router's speed, so it is cut here to give those tracks to the
# crowded middle band.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
