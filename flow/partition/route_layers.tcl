# Router layer reserve

# Reserve less of M6 than placement assumes
# Over the banks M6 is the only horizontal layer and carries long straight
# wires with no pins below, so the detailed router fills more of its tracks
# than of the lower layers. Placement keeps 25% on every layer to spread cells.
set_global_routing_layer_adjustment M6 $::env(ROUTER_M6_ADJUSTMENT)

# Keep the clock on M4 to M6
# The tree's trunk crosses the partition from the west edge, and the upper
# layers carry it with less resistance.
set_routing_layers -signal M2-M6 -clock M4-M6
