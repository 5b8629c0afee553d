# ============================================================================
# stage_def.tcl
# DEF copy of each saved stage
# ============================================================================

proc write_stage_def { stage } {
  write_def $::env(RESULTS_DIR)/$stage.def
}
