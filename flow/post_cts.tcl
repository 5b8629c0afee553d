# ============================================================================
# post_cts.tcl
# Macro clock pins, constraints and repair after the tree
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# ------------------------------------------------------------------ tree root
# The builder places its root by its own rule, which moved it 30 um up the
# die between two netlists of one floorplan and put 20 ps more latency on
# every register. The root is set instead at the median of the clk_core
# sink clock pins, registers and SRAMs, where the data flow puts its
# registers: half of them lie to either side in x and in y, so the root
# has the shortest total way to its sinks. The legalization after repair
# puts it on a site.
source $::env(FLOW_DIR)/scan_rules.tcl
set sink_x {}
set sink_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        set box [$iterm getBBox]
        lappend sink_x [$box xCenter]
        lappend sink_y [$box yCenter]
      }
    }
    continue
  }
  if { ![string match SDFH* [$master getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net ne "NULL" && [clock_root $net] eq "clk_core" } {
    set box [$inst getBBox]
    lappend sink_x [$box xCenter]
    lappend sink_y [$box yCenter]
  }
}
set middle [expr { [llength $sink_x] / 2 }]
set root_x [lindex [lsort -integer $sink_x] $middle]
set root_y [lindex [lsort -integer $sink_y] $middle]
set tree_root [$block findInst clkbuf_0_clk_core]
set root_box [$tree_root getBBox]
puts [format "post_cts: tree root %s moved from (%.2f, %.2f) to the sink median (%.2f, %.2f) of %d clock pins" \
  [$tree_root getName] [expr { [$root_box xCenter] / $dbu }] [expr { [$root_box yCenter] / $dbu }] \
  [expr { $root_x / $dbu }] [expr { $root_y / $dbu }] [llength $sink_x]]
$tree_root setLocation [expr { $root_x - [$root_box getDX] / 2 }] [expr { $root_y - [$root_box getDY] / 2 }]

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
set macro_buffers {}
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
    lappend macro_buffers [sta::sta_to_db_inst [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
      -load_pins [get_pins $pin_name] \
      -location [list [expr { [$box xCenter] / $dbu }] [expr { [$box yCenter] / $dbu }]] \
      -buffer_name clkbuf_macro_[incr index] -net_name clknet_macro_$index]]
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

# ------------------------------------------------------------------ macro clock balance
# Hung beside its nearest leaf, a macro was clocked up to 45 ps after the
# latest register (release 1.1), because leaf parents stand at different
# depths and the east strip's leaves lie three buffers deeper. Each macro
# buffer now takes the free tree net above the leaves with a driver within
# 60 um, and then the size, whose late arrival at the macro clock pin at
# the slow corner lies nearest MACRO_CLOCK_LEAD ahead of the registers'
# mean. An SRAM's write inputs need about 50 ps of hold, which an early
# clock gives them, and its read data leaves well after the edge.
proc late_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_arrivals { block } {
  set arrivals {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
      if { [clock_root [[$inst findITerm CLK] getNet]] eq "clk_core" } {
        lappend arrivals [late_arrival [$inst getName]/CLK]
      }
    }
  }
  return $arrivals
}

set arrivals [register_arrivals $block]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set target [expr { $mean - $::env(MACRO_CLOCK_LEAD) }]
puts [format "post_cts: clk_core registers %.1f to %.1f ps late at the slow corner, mean %.1f, macro aim %.1f" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $target]

set free_nets {}
foreach inst [$block getInsts] {
  if { ![regexp {^(clkbuf_|clk_core_root)} [$inst getName]] || [string match clkbuf_macro* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net ne "NULL" && ![dict exists $leaves [$net getName]] && [ungated_leaf $net] } {
    set box [$inst getBBox]
    dict set free_nets [$net getName] [list [$inst getName]/Y [$box xCenter] [$box yCenter]]
  }
}

set macro_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set delay_index 0
foreach buffer $macro_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set sink_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set box [$buffer getBBox]
  set delay [expr { [late_arrival $sink_pin] - [late_arrival [$buffer getName]/A] }]

  # The present net stays unless a candidate comes nearer the aim. On the
  # first 1.0 GHz base the root's own net was the only candidate within
  # reach of one list macro and clocked it 117 ps early.
  set best [[$buffer findITerm A] getNet]
  set best_error [expr { abs([late_arrival $sink_pin] - $target) }]
  dict for {name net_entry} $free_nets {
    lassign $net_entry pin x y
    if { abs($x - [$box xCenter]) + abs($y - [$box yCenter]) > 60.0 * $dbu } {
      continue
    }
    set error [expr { abs([late_arrival $pin] + $delay - $target) }]
    if { $error < $best_error } {
      set best [$block findNet $name]
      set best_error $error
    }
  }
  if { $best ne [[$buffer findITerm A] getNet] } {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
  }

  set best_size [[$buffer getMaster] getName]
  set best_error [expr { abs([late_arrival $sink_pin] - $target) }]
  foreach size $macro_sizes {
    replace_cell [$buffer getName] $size
    set error [expr { abs([late_arrival $sink_pin] - $target) }]
    if { $error < $best_error } {
      set best_size $size
      set best_error $error
    }
  }
  replace_cell [$buffer getName] $best_size

  # A macro that no free net within reach clocks late enough gets further
  # buffers of the tree's own sizes between its buffer and its pin, one at
  # a time while the aim is missed by more than MACRO_CLOCK_TOLERANCE ps on
  # the early side. Each stage is sized with the stages before it.
  set stages [list $buffer]
  while { [late_arrival $sink_pin] < $target - $::env(MACRO_CLOCK_TOLERANCE) && [llength $stages] < 3 } {
    set delay_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $macro_sizes 0] \
      -load_pins [get_pins $sink_pin] \
      -location [list [expr { [$box xCenter] / $dbu }] [expr { [$box yCenter] / $dbu }]] \
      -buffer_name clkbuf_macro_delay_[incr delay_index] -net_name clknet_macro_delay_$delay_index]]
    lappend stages $delay_buffer
    estimate_parasitics -placement
    foreach stage $stages {
      set best_size [[$stage getMaster] getName]
      set best_error [expr { abs([late_arrival $sink_pin] - $target) }]
      foreach size $macro_sizes {
        replace_cell [$stage getName] $size
        set error [expr { abs([late_arrival $sink_pin] - $target) }]
        if { $error < $best_error } {
          set best_size $size
          set best_error $error
        }
      }
      replace_cell [$stage getName] $best_size
    }
    puts [format "post_cts: %s delayed by %s, %.1f ps late" $sink_pin [$delay_buffer getName] [late_arrival $sink_pin]]
  }

  set sizes {}
  foreach stage $stages {
    lappend sizes [[$stage getMaster] getName]
  }
  puts [format "post_cts: %s on %s from %s, %.1f ps late, %+.1f ps off the mean" $sink_pin [join $sizes +] \
    [[[$buffer findITerm A] getNet] getName] [late_arrival $sink_pin] [expr { [late_arrival $sink_pin] - $mean }]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------ clock trim
# Leaf nets that run down the channels of the list row clock their
# registers up to 20 ps before the rest, which costs hold buffers at the
# inbound output register. The tree is trimmed by size ahead of repair.
source $::env(FLOW_DIR)/clock_trim.tcl
trim_clock_tree $block $::env(CLOCK_TRIM_WINDOW) $::env(MACRO_CLOCK_LEAD) post_cts

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt

# ------------------------------------------------------------------ shift paths
set scan_inputs 0
set scan_failing 0
set scan_worst 1e9
set scan_worst_pin ""
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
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
