# ============================================================================
# views_compare.tcl
# Port slack, mode SDC against hand-off SDC
# ============================================================================

# ------------------------------------------------------------------ design
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The SPEF is read first, so that the mode's SDC finds the mean arrival of
# the routed tree, as the hand-off copy does.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ------------------------------------------------------------------ port paths
# Setup is judged at SS and hold at FF, where the hand-off copy is exact.
set side [expr { $::env(VIEWS_CORNER) eq "FF" ? "min" : "max" }]
set inputs [get_ports -filter "direction == input"]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(clk_core|clk_ring)$}]
report_checks -from [get_ports $inputs] -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
  -format end -digits 2 > $::env(VIEWS_REPORT)_inputs.rpt
report_checks -to [all_outputs] -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
  -format end -digits 2 > $::env(VIEWS_REPORT)_outputs.rpt
