# ============================================================================
# taps.tcl
# Tap count after the tap step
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

write_stage_def 2_3_floorplan_tapcell
