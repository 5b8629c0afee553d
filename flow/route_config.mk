# ============================================================================
# route_config.mk
# Layout flow settings from the clock tree to the GDS
# ============================================================================

# The top Makefile includes every flow/*.mk, so these settings apply only
# inside the layout flow, which is given WORK_HOME.
ifneq ($(WORK_HOME),)

# ------------------------------------------------------------------ clock tree
# The trunk and the macro clock pins are handled around the tree, and timing
# is repaired only once the SDC has been read again with the tree built.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(SDC_FILE)

export CLOCK_TRUNK_WIDTH      = 0.160
export CLOCK_MAX_SKEW         = 20
export CLOCK_MAX_SLEW         = 65
export CLOCK_CLUSTER_SIZE     = 24
export CLOCK_CLUSTER_DIAMETER = 30

# After the tree, tree cells are sized to hold the register clock pins in a
# window of CLOCK_TRIM_WINDOW ps around their mean, and the SRAM clock pins
# are clocked MACRO_CLOCK_LEAD ps ahead of that mean (post_cts.tcl). An SRAM
# more than MACRO_CLOCK_TOLERANCE ps earlier still gets a delay buffer.
export CLOCK_TRIM_WINDOW      = 24
export MACRO_CLOCK_LEAD       = 12
export MACRO_CLOCK_TOLERANCE  = 6
export MIN_CLK_ROUTING_LAYER  = M6

# ------------------------------------------------------------------ repair
# Both corners are loaded in every repair. The fast corner binds hold at the
# macro inputs, which need about 50 ps each.
export HOLD_SLACK_MARGIN      = 5
export GLOBAL_ROUTE_HOLD_MARGIN = 0
export SETUP_SLACK_MARGIN     = 5
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------ routing
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_global.tcl
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------ final
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl

# ------------------------------------------------------------------ stage inputs
$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/clock_trim.tcl $(FLOW_DIR)/route_config.mk \
  $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/scan_rules.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/route.tcl $(FLOW_DIR)/route_global.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(FLOW_DIR)/final.tcl

endif
