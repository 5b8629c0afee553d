# ============================================================================
# pins.tcl
# Port sides and spans from the data flow
# ============================================================================

source $::env(FLOW_DIR)/macro_plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($plan_dbu) }]
set die_height [expr { [$die dy] / double($plan_dbu) }]

# Pins sit three tracks apart (0.144 um on M4 and M5), so each bus takes the
# span of its width and no more.
set ::pin_pitch 0.144

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_span { names center low high } {
  set span [expr { [llength $names] * $::pin_pitch }]
  set begin [expr { max($low, min($center - $span / 2, $high - $span)) }]
  set end [expr { min($high, $begin + $span) }]
  return [format "%.3f-%.3f" $begin $end]
}

proc constrain { edge names span } {
  if { [llength $names] == 0 } {
    error "no port for the $edge span $span"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$span
  puts "pins: [llength $names] on $edge $span"
}

# ------------------------------------------------------------------ north
# Walker master: AR and R control west of the clock pin, read data east of
# it, with clk_core in the middle of the edge.
set middle [expr { $die_width / 2 }]
set clock_gap 0.576
constrain top clk_core [format "%.3f-%.3f" [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]]
set tbl_west {}
set tbl_east {}
foreach name [ports_matching $block {tbl_*}] {
  if { [regexp {^tbl_rdata\[([0-9]+)\]$} $name -> bit] && $bit >= 256 } {
    lappend tbl_east $name
  } else {
    lappend tbl_west $name
  }
}
set west_span [expr { [llength $tbl_west] * $::pin_pitch }]
set east_span [expr { [llength $tbl_east] * $::pin_pitch }]
constrain top $tbl_west [format "%.3f-%.3f" [expr { $middle - $clock_gap - $west_span }] [expr { $middle - $clock_gap }]]
constrain top $tbl_east [format "%.3f-%.3f" [expr { $middle + $clock_gap }] [expr { $middle + $clock_gap + $east_span }]]

# ------------------------------------------------------------------ east
# Inbound slave, centred on the band above the list row.
set band_low [expr { [lindex $::list_row 3] + 2.16 }]
set band_high [expr { $core_y1 }]
set lst [ports_matching $block {lst_*}]
constrain right $lst [pin_span $lst [expr { ($band_low + $band_high) / 2 }] $core_y0 $band_high]

# ------------------------------------------------------------------ west
# Command and status, centred on the band above the walk cache.
set cache_top [expr { [lindex $::walk_cache_stack 3] + 2.16 }]
set command [ports_matching $block {cmd_* sts_*}]
constrain left $command [pin_span $command [expr { ($cache_top + $core_y1) / 2 }] $cache_top $core_y1]

# ------------------------------------------------------------------ south
# Ring, scan, ring clock and both resets, centred on the gap between the walk
# cache and the west end of the list row, where the ring node sits.
set south [ports_matching $block {ring_* scan_* clk_ring rst_core_n rst_ring_n}]
set gap_center [expr { ([lindex $::walk_cache_stack 2] + [lindex $::list_row 0]) / 2 }]
constrain bottom $south [pin_span $south $gap_center $core_x0 $core_x1]

# ------------------------------------------------------------------ coverage
set constrained [concat clk_core $tbl_west $tbl_east $lst $command $south]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getName] ni $constrained } {
    error "port [$bterm getName] has no side"
  }
}
