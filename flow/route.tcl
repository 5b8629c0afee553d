# ============================================================================
# route.tcl
# Routing layers ahead of global routing
# ============================================================================

# ------------------------------------------------------------------ layers
# Signals use M2 to M7. Clock nets above the leaves, the trunk among them,
# keep to M6 and M7, where the wires are widest and least resistive.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
