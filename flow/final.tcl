# ============================================================================
# final.tcl
# Timing of the final layout at both corners
# ============================================================================

# ------------------------------------------------------------------ parasitics
# The stock report reads the SPEF once. It is read again for each corner, so
# that fast-corner hold is not left on slow-corner parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ------------------------------------------------------------------ summary
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner [sta::find_corner $corner]]
  set tns [sta::total_negative_slack -max -corner [sta::find_corner $corner]]
  set hold [sta::worst_slack -min -corner [sta::find_corner $corner]]
  puts [format "final: %s corner setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_slow_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_fast_hold.rpt
report_clock_skew > $::env(REPORTS_DIR)/6_clock_skew.rpt
