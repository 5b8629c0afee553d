# ============================================================================
# fix_paths.tcl
# Slack of the paths through the metal fix, on sign-off's wires
# ============================================================================

foreach lef $::env(FIX_PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(FIX_PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(FIX_PATHS_DEF)
read_sdc $::env(FIX_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIX_PATHS_SPEF)

# ------------------------------------------------------------------ paths
# Every path through the new gate passes its output pin.
set kind $::env(FIX_PATHS_KIND)
set through [get_pins $::env(FIX_PATHS_THROUGH)]
report_checks -path_delay $kind -through $through -group_path_count 3 -digits 1 -fields {slew cap fanout}
set paths [find_timing_paths -path_delay $kind -through $through -group_path_count 1000 -endpoint_path_count 1]
if { [llength $paths] == 0 } {
  puts "fix_paths: FAIL no path through $::env(FIX_PATHS_THROUGH)"
  exit 1
}
set worst [lindex $paths 0]
puts [format "fix_paths: %s %s slack through %s: %.1f ps (%d ends), worst end %s" $::env(FIX_PATHS_CORNER) \
  [expr { $kind eq "max" ? "setup" : "hold" }] $::env(FIX_PATHS_THROUGH) [get_property $worst slack] [llength $paths] \
  [get_full_name [get_property $worst endpoint]]]
