# ============================================================================
# route.tcl
# Routing layers and capacity before global routing
# ============================================================================

# M8 and M9 carry the power grid only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity held back per layer
set_global_routing_layer_adjustment M2-M7 0.25
