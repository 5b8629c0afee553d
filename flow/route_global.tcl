# ============================================================================
# route_global.tcl
# Timing and congestion after global routing
# ============================================================================

# ------------------------------------------------------------------ timing
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner [sta::find_corner $corner]]
  set hold [sta::worst_slack -min -corner [sta::find_corner $corner]]
  puts [format "route_global: %s corner setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup \
    [sta::total_negative_slack -max -corner [sta::find_corner $corner]] $hold]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_slow_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_fast_hold.rpt
report_clock_skew > $::env(REPORTS_DIR)/5_1_clock_skew.rpt
