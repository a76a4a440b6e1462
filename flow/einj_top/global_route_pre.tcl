# ============================================================================
# global_route_pre.tcl : top level, before global routing
# ============================================================================

# Clock nets on M4 and M5, as the tree was sized for
set_routing_layers -clock M4-M5
