# ============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

SYNTH_EXE   := gatesyn
PNR_EXE     := /usr/local/bin/laypnr
SIM_EXE     := poppy
EQUIV_EXE   := eqcheck

include $(sort $(filter-out tools/tools.mk,$(wildcard tools/*.mk)))
