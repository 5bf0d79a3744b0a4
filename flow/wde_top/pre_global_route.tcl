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

# Incremental routes with congestion
# The flow's incremental routes after repair pass no -allow_congestion, which
# the first route has. They get it here, so that an overflow left by the
# repair's cells goes on to the detailed router, and a block left without
# routes is routed again in full.
if {[info commands global_route_flow] eq ""} {
  rename global_route global_route_flow
  proc global_route {args} {
    if {"-end_incremental" ni $args} {
      return [global_route_flow {*}$args]
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_flow {*}$args
    if {![grt::have_routes]} {
      utl::warn FLW 1020 "no routes after the incremental route, routing again in full"
      global_route_flow {*}$::env(GLOBAL_ROUTE_ARGS)
    }
  }
}
