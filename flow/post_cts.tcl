# ============================================================================
# post_cts.tcl
# Macro clock pins, constraints and repair after the tree
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# ------------------------------------------------------------------ trunk
# A root buffer under the clk_core pin drives the trunk down to the root of
# the tree, which the builder put near the middle of the register band.
# The kit allows only odd multiples of the 32 nm minimum width on M6 and M7,
# so the trunk is five tracks wide, with twice the spacing.
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [expr { [$pin_box xCenter] / $dbu }]
set root_y [expr { [$core yMax] / $dbu - 2.0 }]
set root [sta::sta_to_db_inst [insert_buffer -net clk_core -buffer_cell BUFx24_ASAP7_75t_SL \
  -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_trunk]]
set trunk [[$root findITerm Y] getNet]

create_ndr -name clock_trunk -width [list M6:M7 $::env(CLOCK_TRUNK_WIDTH)] -spacing {*2}
assign_ndr -ndr clock_trunk -net [$trunk getName]
foreach iterm [$trunk getITerms] {
  if { [$iterm isInputSignal] } {
    set box [[$iterm getInst] getBBox]
    puts [format "post_cts: trunk %s from (%.2f, %.2f) to %s at (%.2f, %.2f)" [$trunk getName] \
      $root_x $root_y [[$iterm getInst] getName] [expr { [$box xCenter] / $dbu }] [expr { [$box yCenter] / $dbu }]]
  }
}

# ------------------------------------------------------------------ register leaves
# A leaf net is one that clocks registers. Only leaves whose path to the
# clk_core pin passes no clock gate may lend their depth to a macro.
proc ungated_leaf { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [expr { [$net getName] eq "clk_core" }]
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { [dict exists $leaves [$net getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![ungated_leaf $net] } {
    continue
  }
  set box [[$driver getInst] getBBox]
  dict set leaves [$net getName] [list [$box xCenter] [$box yCenter]]
}
puts "post_cts: [dict size $leaves] ungated register leaves"

# ------------------------------------------------------------------ macro clock pins
# A macro clock pin loads as much as 40 register clock pins, so it is not
# added to a leaf. It gets a buffer of its own, of the same cell as the
# nearest leaf buffer and driven from that buffer's input net, so the macro
# is clocked at the depth of the registers around it.
set index 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] ne "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set best ""
    set best_distance 1e18
    dict for {name place} $leaves {
      lassign $place x y
      set distance [expr { abs($x - [$box xCenter]) + abs($y - [$box yCenter]) }]
      if { $distance < $best_distance } {
        set best $name
        set best_distance $distance
      }
    }
    set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    $iterm connect $parent
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin_name] \
      -location [list [expr { [$box xCenter] / $dbu }] [expr { [$box yCenter] / $dbu }]] \
      -buffer_name clkbuf_macro_[incr index] -net_name clknet_macro_$index
    puts [format "post_cts: %s on its own %s from %s, beside the leaf buffer %s" \
      $pin_name [[$leaf_buffer getMaster] getName] [$parent getName] [$leaf_buffer getName]]
  }
}

# ------------------------------------------------------------------ scan chains
# The chains are stitched again by clock leaf, ahead of hold repair, so that
# few shift paths cross between leaves.
source $::env(FLOW_DIR)/scan_restitch.tcl

# ------------------------------------------------------------------ constraints
# Port delays now count from the mean clock arrival at the registers. The
# scan enable is left free, so shift paths get hold repair as well.
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(TREE_SDC_FILE)
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt

# ------------------------------------------------------------------ shift paths
set scan_inputs 0
set scan_failing 0
set scan_worst 1e9
set scan_worst_pin ""
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm SI]] slack_min]
    if { $slack < $scan_worst } {
      set scan_worst $slack
      set scan_worst_pin [$inst getName]/SI
    }
    if { $slack < $::env(HOLD_SLACK_MARGIN) } {
      incr scan_failing
    }
    incr scan_inputs
  }
}
puts [format "post_cts: before repair, SI hold WNS %.1f ps at %s, %d of %d SI pins under the %s ps margin" \
  $scan_worst $scan_worst_pin $scan_failing $scan_inputs $::env(HOLD_SLACK_MARGIN)]

# ------------------------------------------------------------------ repair
# The platform bars the HB delay cells, which give a macro input its 50 ps
# of hold in one or two cells where plain buffers need five.
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------ results
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner [sta::find_corner $corner]]
  set hold [sta::worst_slack -min -corner [sta::find_corner $corner]]
  puts [format "post_cts: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/4_slow_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/4_fast_hold.rpt

write_stage_def 4_1_cts
