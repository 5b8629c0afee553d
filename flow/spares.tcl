# ============================================================================
# spares.tcl
# Spare-cell modules placed from the plan
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# ------------------------------------------------------------------ tables
proc table_rows { path } {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    lappend rows [regexp -all -inline {\S+} $line]
  }
  close $handle
  return $rows
}

set module_cells [table_rows $::env(SPARE_MODULE)]
set plan [table_rows $::env(SPARE_PLAN)]
if { [llength $module_cells] == 0 || [llength $plan] == 0 } {
  error "spares: empty module or plan table"
}

set module_width 0
foreach cell $module_cells {
  set master [$db findMaster [lindex $cell 1]]
  if { $master eq "NULL" } {
    error "spares: no master [lindex $cell 1]"
  }
  incr module_width [$master getWidth]
}

# ------------------------------------------------------------------ occupied spans
# Taps, end caps, macros and hard blockages are already in place, so a
# module takes the nearest free span of its row.
set ::occupied {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "NONE" } {
    lappend ::occupied [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend ::occupied [$blockage getBBox]
  }
}

proc span_free { x0 y0 x1 y1 } {
  foreach box $::occupied {
    if { $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin] } {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------ place
# The plan clears the taps of its floorplan, so a module moves only if the
# taps have moved, by at most 3 um along its row, which the spare check
# also allows.
set placed 0
foreach entry $plan {
  lassign $entry module x_um y_um region
  set x [expr { round($x_um * $dbu) }]
  set y [expr { round($y_um * $dbu) }]
  set row ""
  foreach candidate [$block getRows] {
    if { [lindex [$candidate getOrigin] 1] == $y } {
      set row $candidate
      break
    }
  }
  if { $row eq "" } {
    error "spares: module $module at ($x_um, $y_um) is not on a row"
  }
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set height [[$row getSite] getHeight]
  set start ""
  for { set step 0 } { $step * $site <= 3.0 * $dbu && $start eq "" } { incr step } {
    foreach sign {1 -1} {
      set x0 [expr { $x + $sign * $step * $site }]
      set x1 [expr { $x0 + $module_width }]
      if { $x0 >= [$row_box xMin] && $x1 <= [$row_box xMax] && [span_free $x0 $y $x1 [expr { $y + $height }]] } {
        set start $x0
        break
      }
    }
  }
  if { $start eq "" } {
    error "spares: no free span for module $module near ($x_um, $y_um)"
  }

  set high [odb::dbNet_create $block spare_${module}_hi]
  set low [odb::dbNet_create $block spare_${module}_lo]
  set cursor $start
  foreach cell $module_cells {
    lassign $cell name master_name high_pins low_pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${module}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    foreach {pins net} [list $high_pins $high $low_pins $low] {
      if { $pins eq "-" } {
        continue
      }
      foreach pin [split $pins ","] {
        [$inst findITerm $pin] connect $net
      }
    }
    switch -glob $master_name {
      TIEHI* { [$inst findITerm H] connect $high }
      TIELO* { [$inst findITerm L] connect $low }
    }
    lappend ::occupied [$inst getBBox]

    # The placer's buffer removal and repair would take or size cells whose
    # outputs are open.
    $inst setDoNotTouch 1
    incr placed
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts [format "spares: module %s (%s) at (%.3f, %.3f), %.3f um off the plan" $module $region \
    [expr { $start / $dbu }] $y_um [expr { abs($start - $x) / $dbu }]]
}
puts "spares: $placed cells in [llength $plan] modules of [llength $module_cells] cells"
