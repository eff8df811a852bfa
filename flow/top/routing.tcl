# ROUTING LAYERS
# The top routes signals up to M7. M8 and M9 carry only the bump mesh.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_GRT_ADJUSTMENT)

