# Routing reserve on the horizontal layers
# Below M6 only M2 and M4 run east to west, and the broadcast bus spreads sideways from its input
# registers, so horizontal edges fill first. With the platform's 25% held back on every layer the
# global routes stayed 37 tracks over on 36 edges of M2 and M4, every one with free tracks, and
# the detailed router finished them without a violation. We hold back 15% on M4.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
