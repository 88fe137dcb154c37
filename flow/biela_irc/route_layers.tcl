# Routing reserve on the horizontal layers
# The strip's rows run east to west under the tiles' south pins, so the horizontal edges fill
# first. With the platform's 25% held back on every layer the global routes stayed 78 tracks over
# on 78 edges of M2, M4 and M6, every one with free tracks, and the detailed router finished them
# without a violation. Without the crosstalk buffers below, 15% held back on those three layers
# still left 9 horizontal edges one track over, all with free tracks, at the strip's north edge,
# so we hold back 10%. The edges at the strip's north edge went once the gap above it lost its rows
# (tapcell hook). One edge at SRAM 1 stays one track over, with 5% as with 10%.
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
