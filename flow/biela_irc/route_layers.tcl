# Routing reserve on the horizontal layers
# The strip's rows run east to west under the tiles' south pins, so the horizontal edges fill
# first. With the platform's 25% held back on every layer the global routes stayed 78 tracks over
# on 78 edges of M2, M4 and M6, every one with free tracks, and the detailed router finished them
# without a violation. Without the crosstalk buffers below, 15% held back on those three layers
# still left 9 horizontal edges one track over, all with free tracks, at the strip's north edge,
# so we hold back 10%. That leaves one edge on M6, at the strip's north edge under the east end of
# stack 1, with 26 routes for 25 tracks. Holding back 5% on M6 changed that layer's capacity over
# the die by under 0.1% and left that edge at 25 tracks, with the same slack and hold buffers.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# Repair on the global routes without crosstalk buffers
# The repair buffers long nets against coupling from their neighbours, which no limit of the
# specification or of sign-off's timing asks for. On this top that took about 20,000 buffers, a
# fifth of the strip's cell area, so we turn it off in the tools hook.
source $::env(TOP_ROUTE_TOOL_TCL)
