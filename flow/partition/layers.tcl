# Partition routing layers

# Signals stay on M2 to M6, and the top routes over the partition from M7 on.
# Placement reads the same layers and reserve as global routing, so that its
# estimate of crowding matches the router's.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 $::env(ROUTING_ADJUSTMENT)
