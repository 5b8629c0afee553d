# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

# ------------------------------------------------------------------ design
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The SDC is the one the flow wrote after the tree, with the port delays
# already counted from this layout's mean clock arrival.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# ------------------------------------------------------------------ parasitics
# The extraction is written and read back for each corner, so that timing
# sees the routed wires at both.
proc eco_extract { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_OUT)/eco_$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT)/eco_$label.spef
  }
}

define_process_corner -ext_model_index 0 X
eco_extract before

proc eco_report { label } {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner [sta::find_corner $corner]]
    set hold [sta::worst_slack -min -corner [sta::find_corner $corner]]
    puts [format "eco: %s, %s corner setup WNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $hold]
  }
}
eco_report before

# ------------------------------------------------------------------ placement record
# Cells whose master or place changes are found by comparing against this
# record, so that only their nets are routed again.
proc cell_states { block } {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

remove_fillers
set before [cell_states $block]

# ------------------------------------------------------------------ repair
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# A leaf buffer that legalization left far from its registers drives a
# long leaf net, and sign-off holds register clock pins to 60 ps of slew at
# TT. Each leaf net with a register clock pin over 55 ps at the slow corner
# gets a buffer beside its registers over 45 ps, which then drives them.
set leaf_fixes 0
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if { ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [get_property $pin slew_max_rise] > 55.0 } {
    dict set slow_leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach net_name [dict keys $slow_leaves] {
  set far {}
  set x 0.0
  set y 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if { [get_property $pin slew_max_rise] > 45.0 } {
      lappend far [get_full_name $pin]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr { $x + [$box xCenter] }]
      set y [expr { $y + [$box yCenter] }]
    }
  }
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $far] \
    -location [list [expr { $x / [llength $far] / $dbu }] [expr { $y / [llength $far] / $dbu }]] \
    -buffer_name clkbuf_leaf_fix_[incr leaf_fixes] -net_name clknet_leaf_fix_$leaf_fixes
  puts "eco: leaf net $net_name, [llength $far] clock pins over 45 ps now on clkbuf_leaf_fix_$leaf_fixes"
}
puts "eco: $leaf_fixes leaf nets buffered for clock slew"

# The router's timer gives a cell whose input is held by case analysis a
# zero output transition, so under the function-mode case on scan_en it
# sees only wire slew on the enable tree, while sign-off keeps the cells'
# own transitions. Slew and capacitance are therefore repaired and reported
# with the enable free, and the case is restored for timing.
proc with_enable_free { script } {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_case_analysis 0 [get_ports scan_en]
}

# Hold repair, whose delay cells can slow a long net again, is followed by a
# second slew pass.
with_enable_free { repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
with_enable_free { repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) }
detailed_placement

set changed {}
dict for {name state} [cell_states $block] {
  if { ![dict exists $before $name] || [dict get $before $name] ne $state } {
    lappend changed $name
  }
}
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"
global_route -end_incremental

# ------------------------------------------------------------------ routing
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------ results
eco_extract after
eco_report after
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(ECO_OUT)/eco_slow_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(ECO_OUT)/eco_fast_hold.rpt
with_enable_free {
  report_check_types -max_slew -max_capacitance -digits 1 > $::env(ECO_OUT)/eco_electrical.rpt
}

write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
