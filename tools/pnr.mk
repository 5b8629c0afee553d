# ============================================================================
# pnr.mk
# Router executable for the layout flow
# ============================================================================

# The stock flow takes the router through OPENROAD_EXE.
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE)
