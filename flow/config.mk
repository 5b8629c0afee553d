# ============================================================================
# config.mk
# Layout flow settings of the block
# ============================================================================

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT  := $(abspath $(FLOW_DIR)/..)
export FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

# ------------------------------------------------------------------ design
export DESIGN_NAME         = oxbow_plb
export DESIGN_NICKNAME     = oxbow_plb
export PLATFORM            = asap7
export PLATFORM_DIR       ?= $(PROJECT_ROOT)/build/platform/asap7_m7

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/oxbow_plb.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/oxbow_plb_func.sdc

export ASAP7_USE_VT       ?= LVT SLVT
export CORNER              = WC
export NUM_CORES           = 4

# ------------------------------------------------------------------ macros
MACRO_NAMES                = fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------ corners
# The macros have one typical view, which both corners read.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------ floorplan
# Die and core come from the synthesized area (outline.py); the file holds
# DIE_AREA and CORE_AREA.
export OUTLINE_MK          = $(FLOW_BUILD)/outline.mk
export OUTLINE_JSON        = $(FLOW_BUILD)/outline.json
-include $(OUTLINE_MK)

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/taps.tcl
export SPARE_MODULE        = $(FLOW_DIR)/spare_module.tsv
export SPARE_PLAN          = $(FLOW_DIR)/spare_plan.tsv
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/bumps.tcl

export MACRO_PLACE_HALO    = 1.08 1.08
export CLOCK_CHANNEL_BANDS = 8
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export INBOUND_BLOCK_SPREAD ?= 2.0

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# Bump footprints for the IR analysis, chain order for the scan shift test
export BUMP_FILE           = $(FLOW_BUILD)/bumps.json
export SCAN_CHAIN_FILE     = $(FLOW_BUILD)/scan_chains.json

# ------------------------------------------------------------------ placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins_release.tcl
export POST_IO_PLACEMENT_TCL         = $(FLOW_DIR)/pins_placed.tcl
export PIN_POSITIONS                 = $(FLOW_DIR)/pin_positions.tsv
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/placed.tcl

export SCAN_CHAINS_CORE    = 16
export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer's own buffering is not kept: the resize step after it buffers
# the high-fanout nets once, at their final places, which took about 2,300
# cells off the layout after the tree in a trial. Output ports get no
# buffer, because each is driven by its register's output inverter, which
# repair sizes for the port's load.
export GPL_KEEP_OVERFLOW   = 0
export BUFFER_PORTS_ARGS   = -inputs

# ------------------------------------------------------------------ stage inputs
# The stock rules do not know the hooks, so each step is tied to its own here
# and redone when one of them changes.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ifneq ($(WORK_HOME),)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/config.mk $(OUTLINE_MK) $(FLOW_DIR)/pins.tcl \
  $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/stage_def.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/macro_plan.tcl
$(STAGE_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/taps.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spare_module.tsv \
  $(FLOW_DIR)/spare_plan.tsv
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/bumps.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/macro_plan.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_rules.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: $(FLOW_DIR)/pins_release.tcl $(FLOW_DIR)/pins_placed.tcl $(FLOW_DIR)/pin_positions.tsv
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/placed.tcl
endif

# ------------------------------------------------------------------ clock tree to GDS
# Only the layout flow, which is given WORK_HOME, reads these settings.
ifneq ($(WORK_HOME),)
include $(FLOW_DIR)/route_config.mk
endif

# ------------------------------------------------------------------ routability
# Global routing overflowed around the inbound block and in the strip east of
# the list row. keepout.tcl releases the block and keeps placement out of the
# strip, and the lower density leaves room for the hold buffers of the tree.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/keepout.tcl
export PLACE_DENSITY                = 0.55
ifneq ($(WORK_HOME),)
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/keepout.tcl
endif
