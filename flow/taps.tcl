# ============================================================================
# taps.tcl
# Tap count and spare modules after the tap step
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    incr taps
  }
}
puts "taps: $taps tap cells in [llength [[ord::get_db_block] getRows]] rows"
if { $taps == 0 } {
  error "no tap cell was placed"
}

# ------------------------------------------------------------------ spares
# Spare modules go in before any standard cell is placed, so placement and
# the tree work around them.
source $::env(FLOW_DIR)/spares.tcl

write_stage_def 2_3_floorplan_tapcell
