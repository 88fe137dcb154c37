# Routing reserve on the horizontal layers
# The strip's rows run east to west under the tiles' south pins, so the horizontal edges fill
# first. With the platform's 25% held back on every layer the global routes stayed 78 tracks over
# on 78 edges of M2, M4 and M6, every one with free tracks, and the detailed router finished them
# without a violation. We hold back 15% on those three layers.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25
