# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock each
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl
source $::env(FLOW_DIR)/scan_rules.tcl

set block [ord::get_db_block]
set core_chains $::env(SCAN_CHAINS_CORE)

# ------------------------------------------------------------------ collect
set flops [scan_flops $block]

# ------------------------------------------------------------------ order
# Core flip-flops are cut into vertical stripes of equal count. Each chain
# climbs the west half of its stripe and comes down the east half, so both
# of its ends lie at the south edge beside the scan ports.
proc sorted { insts axis { order -increasing } } {
  set keyed [lmap inst $insts {
    list [expr { $axis == "x" ? [[$inst getBBox] xCenter] : [[$inst getBBox] yCenter] }] $inst
  }]
  return [lmap pair [lsort -real -index 0 $order $keyed] { lindex $pair 1 }]
}

proc order_stripe { insts } {
  set by_x [sorted $insts x]
  set half [expr { [llength $by_x] / 2 }]
  set up [sorted [lrange $by_x 0 [expr { $half - 1 }]] y]
  set down [sorted [lrange $by_x $half end] y -decreasing]
  return [concat $up $down]
}

set core [sorted [dict get $flops clk_core] x]
set count [llength $core]
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  lappend chains [end_clear [order_stripe [lrange $core $first $last]]]
}
lappend chains [end_clear [order_stripe [dict get $flops clk_ring]]]

# ------------------------------------------------------------------ stitch
stitch_chains $block $chains

# ------------------------------------------------------------------ report
check_balance scan_stitch $chains $core_chains
write_chain_file $::env(SCAN_CHAIN_FILE) $chains $core_chains

write_stage_def 3_1_place_gp_skip_io
