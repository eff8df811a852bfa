# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# M6 BAND
# The top runs its spine on M6 over the south third, so the partition's own
# signals get no M6 capacity there. The M6 straps stay.
set_global_routing_region_adjustment $::env(M6_BAND) -layer M6 -adjustment 1.0
