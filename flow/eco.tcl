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

# The router takes the layers of the flow again, signals on M2 to M7 and
# clock nets above the leaves on M6 and M7, for the nets routed again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------ repair
global_route -start_incremental

# ------------------------------------------------------------------ clock trim
# Routing spreads the tree's arrivals beyond what placement showed: leaf
# nets that run down the channels of the list row come early, and a macro
# clock pin fed over a detour comes late. With the extracted wires the
# tree is trimmed again, as after the tree.
source $::env(FLOW_DIR)/clock_trim.tcl
trim_clock_tree $block $::env(CLOCK_TRIM_WINDOW) $::env(MACRO_CLOCK_LEAD) eco

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# A leaf buffer that legalization left far from its registers drives a
# long leaf net, and sign-off holds register clock pins to 60 ps of slew at
# TT. Each leaf net with a register clock pin over 55 ps at the slow corner
# gets a copy of its leaf buffer beside its registers over 45 ps, driven
# from the same parent net. A buffer in series, as in release 1.1, clocked
# those registers 20 ps after every other and set the tree's skew.
set leaf_fixes 0
set slow_leaves {}
set leaf_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if { ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [get_property $pin slew_max_rise] > 55.0 } {
    dict set slow_leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
foreach net_name [dict keys $slow_leaves] {
  set leaf [$block findNet $net_name]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_leaf_fix_[incr leaf_fixes]]
  set copy_net [odb::dbNet_create $block clknet_leaf_fix_$leaf_fixes]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  set far {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if { [get_property $pin slew_max_rise] > 45.0 } {
      lappend far [sta::sta_to_db_pin $pin]
    }
  }
  set moved [llength $far]
  set x 0.0
  set y 0.0
  foreach iterm $far {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + [$box xCenter] }]
    set y [expr { $y + [$box yCenter] }]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr { round($x / $moved) }] [expr { round($y / $moved) }]
  $copy setPlacementStatus PLACED
  dict set leaf_nets $net_name $leaf
  puts "eco: leaf net $net_name, $moved clock pins over 45 ps now on clkbuf_leaf_fix_$leaf_fixes beside [$leaf_buffer getName]"
}
puts "eco: $leaf_fixes leaf nets split for clock slew"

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

# Only the nets of cells that changed or moved are routed again.
proc changed_nets { block before extra } {
  set nets $extra
  dict for {name state} [cell_states $block] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $state } {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

puts "eco: [changed_nets $block $before $leaf_nets] nets to route again"
global_route -end_incremental

# ------------------------------------------------------------------ routing
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_extract after
eco_report after

# ------------------------------------------------------------------ hold mend
# Hold repair closes its margin on estimated wires. An end that the routed
# wires leave short of it, an SRAM write-data pin in the trials, gets one
# delay cell in front of its pin, and only its nets are routed again.
set short [find_timing_paths -path_delay min -corner fast -slack_max $::env(HOLD_SLACK_MARGIN) \
             -group_path_count 100 -endpoint_path_count 1]
if { [llength $short] > 0 } {
  remove_fillers
  set before [cell_states $block]
  global_route -start_incremental
  set mended 0
  foreach path_end $short {
    set pin [get_property $path_end endpoint]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    puts [format "eco: %s at %.1f ps hold slack gets a delay cell" [get_full_name $pin] [get_property $path_end slack]]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr { [$box xCenter] / $dbu }] [expr { [$box yCenter] / $dbu }]] \
      -buffer_name hold_mend_[incr mended] -net_name hold_mend_net_$mended
  }
  detailed_placement
  puts "eco: [changed_nets $block $before {}] nets to route again for $mended delay cells"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_OUT)/eco_mend_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  eco_extract mended
  eco_report mended
}

# ------------------------------------------------------------------ results
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(ECO_OUT)/eco_slow_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(ECO_OUT)/eco_fast_hold.rpt
with_enable_free {
  report_check_types -max_slew -max_capacitance -digits 1 > $::env(ECO_OUT)/eco_electrical.rpt
}

write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
