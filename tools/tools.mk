# ============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

SYNTH_EXE   := gatesyn
PNR_EXE     := /usr/local/bin/laypnr
SIM_EXE     := poppy
EQUIV_EXE   := eqcheck

# The clock-gate cell model is built by the ring unit bench rules; its path is
# set here because the other fragments name it in their prerequisites.
KIT_CELL_MODEL := $(BUILD)/unit_ring/kit_cells.v

include $(sort $(filter-out tools/tools.mk tools/eco.mk,$(wildcard tools/*.mk)))
