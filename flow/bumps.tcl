# ============================================================================
# bumps.tcl
# Bump footprints, single-rail M7 under each, supply pins
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl
source $::env(FLOW_DIR)/macro_plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu $plan_dbu
set m7 [$tech findLayer M7]
set ::bump_m7 $m7
set ::bump_core [list $core_x0 $core_y0 $core_x1 $core_y1]

# The package puts VDD and VSS bumps on a 50 um checkerboard, each landing on
# a 16 um footprint. Bump (i, j) is VDD when i + j is even.
set bump_pitch 50.0
set ::bump_pitch $bump_pitch
set footprint 16.0

# ------------------------------------------------------------------ offset
# The drop is worst at the list row's two ends and at each walk-cache macro,
# so the offset puts a bump of each rail as near those points as the grid
# allows. Each macro counts on its own: with only the stack's centre, the
# corner macro sat under one rail's bump, 44 to 48 um from the other rail.
# Only bumps over the core count.
set row_y [expr { ([lindex $::list_row 1] + [lindex $::list_row 3]) / 2 }]
set ::key_points [list [list [lindex $::list_row 0] $row_y] [list [lindex $::list_row 2] $row_y]]
foreach name {u_walk_cache.u_sram_tag.u_macro u_walk_cache.u_sram_entry.u_macro} {
  set box [[$block findInst $name] getBBox]
  lappend ::key_points [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
}

proc bump_rail { i j } {
  return [expr { ($i + $j) % 2 == 0 ? "VDD" : "VSS" }]
}

proc over_core { x y } {
  lassign $::bump_core core_x0 core_y0 core_x1 core_y1
  return [expr { $x >= $core_x0 && $x <= $core_x1 && $y >= $core_y0 && $y <= $core_y1 }]
}

proc worst_distance { offset_x offset_y } {
  set bump_pitch $::bump_pitch
  set worst 0.0
  foreach point $::key_points {
    lassign $point px py
    set nearest [dict create VDD 1e9 VSS 1e9]
    set i0 [expr { int(floor(($px - $offset_x) / $bump_pitch)) }]
    set j0 [expr { int(floor(($py - $offset_y) / $bump_pitch)) }]
    for { set i [expr { $i0 - 1 }] } { $i <= $i0 + 2 } { incr i } {
      for { set j [expr { $j0 - 1 }] } { $j <= $j0 + 2 } { incr j } {
        set bx [expr { $offset_x + $i * $bump_pitch }]
        set by [expr { $offset_y + $j * $bump_pitch }]
        if { ![over_core $bx $by] } {
          continue
        }
        set rail [bump_rail $i $j]
        set distance [expr { hypot($bx - $px, $by - $py) }]
        if { $distance < [dict get $nearest $rail] } {
          dict set nearest $rail $distance
        }
      }
    }
    set worst [expr { max($worst, [dict get $nearest VDD], [dict get $nearest VSS]) }]
  }
  return $worst
}

set best_offset {0.0 0.0}
set best_distance 1e9
for { set step_x 0 } { $step_x < 100 } { incr step_x } {
  for { set step_y 0 } { $step_y < 100 } { incr step_y } {
    set distance [worst_distance [expr { $step_x * 0.5 }] [expr { $step_y * 0.5 }]]
    if { $distance < $best_distance - 1e-6 } {
      set best_distance $distance
      set best_offset [list [expr { $step_x * 0.5 }] [expr { $step_y * 0.5 }]]
    }
  }
}
lassign $best_offset offset_x offset_y
puts [format "bumps: offset %.1f %.1f um from the die origin, worst key point %.1f um from a bump of each rail" \
  $offset_x $offset_y $best_distance]

# ------------------------------------------------------------------ footprints
set bumps {}
for { set i -1 } { $offset_x + $i * $bump_pitch <= $core_x1 } { incr i } {
  for { set j -1 } { $offset_y + $j * $bump_pitch <= $core_y1 } { incr j } {
    set bx [expr { $offset_x + $i * $bump_pitch }]
    set by [expr { $offset_y + $j * $bump_pitch }]
    if { ![over_core $bx $by] } {
      continue
    }
    set half [expr { $footprint / 2 }]
    set box [list [expr { round(max($bx - $half, $core_x0) * $dbu) }] [expr { round(max($by - $half, $core_y0) * $dbu) }] \
                  [expr { round(min($bx + $half, $core_x1) * $dbu) }] [expr { round(min($by + $half, $core_y1) * $dbu) }]]
    lappend bumps [list [bump_rail $i $j] $bx $by $box]
  }
}

# ------------------------------------------------------------------ cut the other rail
# Under a footprint the other rail's M7 strap is split and its V6 vias there
# removed; the M6 straps carry that rail across. A piece left without a via
# would float, so it goes too.
proc m7_shapes { net } {
  set m7 $::bump_m7
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { [[$via getTopLayer] getName] == "M7" } {
          lappend vias $sbox
        }
      } elseif { [$sbox getTechLayer] == $m7 } {
        lappend wires $sbox
      }
    }
  }
  return [list $wires $vias]
}

proc overlaps { sbox box } {
  lassign $box x0 y0 x1 y1
  return [expr { [$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0 }]
}

set clearance [expr { round(0.5 * $dbu) }]
set cuts 0
foreach bump $bumps {
  lassign $bump rail bx by box
  set other [$block findNet [expr { $rail == "VDD" ? "VSS" : "VDD" }]]
  lassign $box x0 y0 x1 y1
  set keepout [list $x0 [expr { $y0 - $clearance }] $x1 [expr { $y1 + $clearance }]]
  lassign [m7_shapes $other] wires vias
  foreach via $vias {
    if { [overlaps $via $keepout] } {
      odb::dbSBox_destroy $via
    }
  }
  foreach wire $wires {
    if { ![overlaps $wire $box] } {
      continue
    }
    set swire [$wire getSWire]
    set wx0 [$wire xMin]
    set wx1 [$wire xMax]
    set wy0 [$wire yMin]
    set wy1 [$wire yMax]
    set shape [$wire getWireShapeType]
    odb::dbSBox_destroy $wire
    if { $wy0 < [lindex $keepout 1] } {
      odb::dbSBox_create $swire $m7 $wx0 $wy0 $wx1 [lindex $keepout 1] $shape
    }
    if { $wy1 > [lindex $keepout 3] } {
      odb::dbSBox_create $swire $m7 $wx0 [lindex $keepout 3] $wx1 $wy1 $shape
    }
    incr cuts
  }
}

set removed 0
foreach name {VDD VSS} {
  lassign [m7_shapes [$block findNet $name]] wires vias
  foreach wire $wires {
    set held 0
    foreach via $vias {
      if { [overlaps $via [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]] } {
        set held 1
        break
      }
    }
    if { !$held } {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "bumps: [llength $bumps] footprints, $cuts M7 straps cut, $removed floating pieces removed"

# ------------------------------------------------------------------ pins and check
# Each rail's pins are its own M7 strap segments under its own footprints,
# which is where the package feeds it.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [expr { $name == "VDD" ? "POWER" : "GROUND" }]
  $bterm setIoType INOUT
  $bterm setSpecial
}

set bump_file [open $::env(BUMP_FILE) w]
puts $bump_file "\{"
puts $bump_file [format "  \"pitch_um\": %.1f, \"footprint_um\": %.1f, \"offset_um\": \[%.1f, %.1f\]," \
  $bump_pitch $footprint $offset_x $offset_y]
puts $bump_file "  \"bumps\": \["
set entries {}
foreach bump $bumps {
  lassign $bump rail bx by box
  set net [$block findNet $rail]
  set sources {}
  foreach name {VDD VSS} {
    lassign [m7_shapes [$block findNet $name]] wires vias
    foreach wire $wires {
      if { ![overlaps $wire $box] } {
        continue
      }
      if { $name != $rail } {
        error "footprint at $bx $by meets both rails on M7"
      }

      # A strap that only grazes the footprint's edge does not land on the bump.
      set centre [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
      if { $centre < [lindex $box 0] || $centre > [lindex $box 2] } {
        continue
      }
      set pin [odb::dbBPin_create [$block findBTerm $rail]]
      odb::dbBox_create $pin $m7 [$wire xMin] [expr { max([$wire yMin], [lindex $box 1]) }] \
        [$wire xMax] [expr { min([$wire yMax], [lindex $box 3]) }]
      $pin setPlacementStatus FIRM
      lappend sources [format "\[\"M7\", %.3f, %.3f\]" [expr { ([$wire xMin] + [$wire xMax]) / 2.0 / $dbu }] \
        [expr { (max([$wire yMin], [lindex $box 1]) + min([$wire yMax], [lindex $box 3])) / 2.0 / $dbu }]]
    }
  }
  if { [llength $sources] == 0 } {
    error "footprint at $bx $by has no $rail strap under it"
  }
  lappend entries [format "    \{\"rail\": \"%s\", \"x\": %.1f, \"y\": %.1f, \"footprint\": \[%.3f, %.3f, %.3f, %.3f\], \"sources\": \[%s\]\}" \
    $rail $bx $by [expr { [lindex $box 0] / double($dbu) }] [expr { [lindex $box 1] / double($dbu) }] \
    [expr { [lindex $box 2] / double($dbu) }] [expr { [lindex $box 3] / double($dbu) }] [join $sources ", "]]
}
puts $bump_file [join $entries ",\n"]
puts $bump_file "  \]"
puts $bump_file "\}"
close $bump_file
foreach bump $bumps {
  lassign $bump rail bx by
  puts [format "bumps: %s %8.1f %8.1f" $rail $bx $by]
}

# Each rail must still be one piece, fed from its own pins.
check_power_grid -net VDD
check_power_grid -net VSS

write_stage_def 2_4_floorplan_pdn
