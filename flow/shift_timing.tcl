# ============================================================================
# shift_timing.tcl
# Shift-mode timing and shift hold buffers after the tree
# ============================================================================

# ------------------------------------------------------------------ design
define_corners slow fast
foreach lib $::env(SHIFT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SHIFT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# ------------------------------------------------------------------ slack
set fast [sta::find_corner fast]
set slow [sta::find_corner slow]
puts [format "shift_timing: slow corner setup WNS %.1f ps" [sta::worst_slack -max -corner $slow]]
puts [format "shift_timing: fast corner hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -min -corner $fast] [sta::total_negative_slack -min -corner $fast]]

# ------------------------------------------------------------------ scan inputs
# Hold slack at every SI pin, and the hold buffers that repair put in front
# of it. Hold buffers are the cells the repair names hold*.
set shift_buffers [dict create]
set worst 1e9
set failing 0
set inputs 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set slack [get_property [sta::db_to_sta_pin [$inst findITerm SI]] slack_min]
  if { $slack < $worst } {
    set worst $slack
  }
  if { $slack < 0 } {
    incr failing
  }
  incr inputs

  set net [[$inst findITerm SI] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match hold* [[$driver getInst] getName]] } {
      break
    }
    dict set shift_buffers [[$driver getInst] getName] 1
    set net [[[$driver getInst] getFirstInput] getNet]
  }
}

set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts [format "shift_timing: SI hold WNS %.1f ps, %d of %d SI pins below zero" \
  $worst $failing $inputs]
puts "shift_timing: $hold_buffers hold buffers, [dict size $shift_buffers] of them in front of SI pins"

report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap} -digits 1 \
  > $::env(SHIFT_REPORT)
