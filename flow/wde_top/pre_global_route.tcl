# ==============================================================================
# pre_global_route.tcl
# Fence legalization and M7 over the lanes for global route
# ==============================================================================

source $::env(TOP_FLOW)/fence_placement.tcl
source $::env(TOP_FLOW)/lane_layers.tcl

# The west column carries the beat bus and the parser's own wiring on its
# vertical layers, so global routing keeps 85% of M3 and 95% of M4 to M7,
# where the platform keeps 75%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05
