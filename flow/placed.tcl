# ============================================================================
# placed.tcl
# Scan-enable tree, counts and timing after global placement
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::placed_dbu [expr { double($dbu) }]
set vt [lindex [split [lindex $::env(TAP_CELL_NAME) 0] _] end]

# ------------------------------------------------------------------ scan-enable tree
# Every scan flip-flop and clock gate hangs on scan_en. Placement may already
# have buffered it with buffers and inverter pairs; any net of the tree still
# driving more than 48 pins is split in location order, 44 pins to a leaf
# buffer and the leaves 16 to a branch buffer.
proc input_loads { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

proc load_order { pins } {
  set keyed [lmap pin $pins {
    set box [[$pin getInst] getBBox]
    list [expr { round([$box xCenter] / (20.0 * $::placed_dbu)) }] [$box yCenter] $pin
  }]
  return [lmap entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }]
}

proc buffer_level { net cell size level } {
  set loads [load_order [input_loads $net]]
  set count 0
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set group [lrange $loads $first [expr { $first + $size - 1 }]]
    set x 0
    set y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      set x [expr { $x + [$box xCenter] }]
      set y [expr { $y + [$box yCenter] }]
    }
    set pins [lmap iterm $group { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    set name scan_en_${level}_[incr ::scan_enable_buffers]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -location [list [expr { $x / [llength $group] / $::placed_dbu }] [expr { $y / [llength $group] / $::placed_dbu }]] \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  return $count
}

proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      lappend nets {*}[tree_nets [[$inst getFirstOutput] getNet]]
    }
  }
  return $nets
}

set ::scan_enable_buffers 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach net [tree_nets $scan_enable] {
  if { [llength [input_loads $net]] > 48 } {
    set leaves [buffer_level $net BUFx8_ASAP7_75t_$vt 44 leaf]
    if { $leaves > 16 } {
      buffer_level $net BUFx12f_ASAP7_75t_$vt 16 branch
    }
  }
}

set tree [tree_nets $scan_enable]
set sinks 0
set widest 0
foreach net $tree {
  set loads [input_loads $net]
  set widest [expr { max($widest, [llength $loads]) }]
  foreach iterm $loads {
    if { ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      incr sinks
    }
  }
}
set scan_enable_buffers [expr { [llength $tree] - 1 }]
puts "placed: scan_en tree of $scan_enable_buffers buffers ($::scan_enable_buffers added here) to $sinks pins, at most $widest on a net"
if { $widest > 48 } {
  error "scan_en still drives $widest pins from one net"
}

# ------------------------------------------------------------------ counts
set placed 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
    continue
  }
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  incr placed
  set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
}
puts [format "placed: %d standard cells (no tap, fill or decap), %.1f um2" $placed $area]

# ------------------------------------------------------------------ timing at the slow corner
# The stitched chains bring paths that the floorplan's check never saw.
puts "Placement check_setup"
check_setup

estimate_parasitics -placement
set wns [sta::worst_slack -max -corner [sta::find_corner slow]]
set tns [sta::total_negative_slack -max -corner [sta::find_corner slow]]
puts [format "placed: slow corner WNS %.1f ps, TNS %.1f ps" $wns $tns]
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_3_slow_ends.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_3_slow_worst.rpt

set summary [open $::env(FLOW_BUILD)/placed.json w]
puts $summary [format "\{\"placed_cells\": %d, \"cell_area_um2\": %.1f, \"wns_slow_ps\": %.1f, \"tns_slow_ps\": %.1f, \"scan_en_buffers\": %d\}" \
  $placed $area $wns $tns $scan_enable_buffers]
close $summary

write_stage_def 3_3_place_gp

# The equivalence check reads the placed netlist, without the tap cells.
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/3_3_place_gp.v
