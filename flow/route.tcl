# ============================================================================
# route.tcl
# Routing layers ahead of global routing
# ============================================================================

# ------------------------------------------------------------------ layers
# Signals use M2 to M7. Clock nets above the leaves, the trunk among them,
# keep to M6 and M7, where the wires are widest and least resistive.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------ hold margin
# Hold repaired to 5 ps on global-route estimates added about 2,800 buffers
# after the tree. Repaired to GLOBAL_ROUTE_HOLD_MARGIN here, hold is closed
# to HOLD_SLACK_MARGIN by the ECO on the extracted wires. With no hold
# repair here at all the ECO left two SRAM write-data pins short (-4.7 ps),
# since their hold buffers no longer fit the routed channels.
set ::env(HOLD_SLACK_MARGIN) $::env(GLOBAL_ROUTE_HOLD_MARGIN)
