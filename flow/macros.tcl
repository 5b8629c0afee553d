# ============================================================================
# macros.tcl
# List and walk-cache macro placement with keep-outs
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl
source $::env(FLOW_DIR)/macro_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# ------------------------------------------------------------------ find
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {fakeram_256x128 fakeram7_128x64} } {
    continue
  }
  set name [$inst getName]
  if { [regexp {g([01])_l([0-3])} $name -> group lane] && $master == "fakeram_256x128" } {
    set key u_list_mem.u_sram_g${group}_l${lane}.u_macro
  } elseif { [regexp {tag} $name] && $master == "fakeram7_128x64" } {
    set key u_walk_cache.u_sram_tag.u_macro
  } elseif { [regexp {entry} $name] && $master == "fakeram7_128x64" } {
    set key u_walk_cache.u_sram_entry.u_macro
  } else {
    error "macro $name ($master) has no place in the plan"
  }
  if { [dict exists $placed $key] } {
    error "macros [dict get $placed $key] and $name both map to $key"
  }
  dict set placed $key $name
}
if { [dict size $placed] != [dict size $::macro_plan] } {
  error "found [dict size $placed] macros, the plan has [dict size $::macro_plan]"
}

# ------------------------------------------------------------------ place
dict for {key name} $placed {
  lassign [dict get $::macro_plan $key] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-44s %9.3f %9.3f %s" $name $x $y $orient]
}

# ------------------------------------------------------------------ keep-outs
# Hard blockages cover each macro and its halo; the row halo of the tap step
# is the same width, so no row reaches into them.
foreach name [dict values $placed] {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr { [$box xMin] / double($dbu) - $halo }] [expr { max([$box yMin] / double($dbu) - $halo, $core_y0) }] \
    [expr { [$box xMax] / double($dbu) + $halo }] [expr { [$box yMax] / double($dbu) + $halo }]]
}

# ------------------------------------------------------------------ lane channels
# Each channel is a fence for the cells that touch only its own two macros:
# the write-data drivers and the read mux with its register. Address and
# enable nets reach four macros and stay outside. A soft blockage here would
# keep the lane's own cells out of global placement too (GPL-0303 with the
# fence), so the fence alone keeps other logic out.
proc lane_cells { block macros } {
  set cells {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set shared 0
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { [$inst isBlock] && [lsearch -exact $macros $inst] < 0 } {
          set shared 1
        }
      }
      if { $shared || [llength [$net getBTerms]] > 0 } {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { [$inst isBlock] || [$inst getGroup] != "NULL" } {
          continue
        }
        dict set cells [$inst getName] $inst
        if { [$other isInputSignal] && ![[$inst getMaster] isSequential] } {
          set output [$inst getFirstOutput]
          if { $output != "NULL" && [$output getNet] != "NULL" } {
            foreach load [[$output getNet] getITerms] {
              set next [$load getInst]
              if { [[$next getMaster] isSequential] && [$next getGroup] == "NULL" } {
                dict set cells [$next getName] $next
              }
            }
          }
        }
      }
    }
  }
  return [dict values $cells]
}

for { set lane 0 } { $lane < 4 } { incr lane } {
  set west [$block findInst [dict get $placed u_list_mem.u_sram_g0_l${lane}.u_macro]]
  set east [$block findInst [dict get $placed u_list_mem.u_sram_g1_l${lane}.u_macro]]
  set x0 [expr { [[$west getBBox] xMax] + round($halo * $dbu) }]
  set x1 [expr { [[$east getBBox] xMin] - round($halo * $dbu) }]
  set y0 [[$west getBBox] yMin]
  set y1 [[$west getBBox] yMax]

  set cells [lane_cells $block [list $west $east]]
  set area 0.0
  foreach inst $cells {
    set area [expr { $area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) }]
  }
  set capacity [expr { double($x1 - $x0) * ($y1 - $y0) }]
  set fill [expr { $area / $capacity }]
  if { $fill > 0.6 } {
    puts "macros: lane $lane channel left open, its [llength $cells] cells would fill [format %.0f [expr { 100 * $fill }]]%"
    continue
  }

  # Clock buffers join no group, so the fence alone would push the tree's
  # leaf buffers for the channel registers out of the channel. One row
  # across the channel in each of CLOCK_CHANNEL_BANDS equal parts stays
  # outside the fence, under a hard blockage that cts.tcl lifts before the
  # tree is built. The blockage leaves the row's end caps and one site
  # beside each free.
  set region [odb::dbRegion_create $block lane_${lane}_channel]
  $region setRegionType EXCLUSIVE
  set bands $::env(CLOCK_CHANNEL_BANDS)
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set endcap [expr { [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] + [$site getWidth] }]
  set bottom $y0
  for { set band 0 } { $band < $bands } { incr band } {
    set middle [expr { $y0 + ($band + 0.5) * ($y1 - $y0) / double($bands) }]
    set band_y [expr { $y0 + round(($middle - $y0) / double($row_height)) * $row_height }]
    odb::dbBox_create $region $x0 $bottom $x1 $band_y
    create_blockage -region [list [expr { ($x0 + $endcap) / double($dbu) }] [expr { $band_y / double($dbu) }] \
      [expr { ($x1 - $endcap) / double($dbu) }] [expr { ($band_y + $row_height) / double($dbu) }]]
    set bottom [expr { $band_y + $row_height }]
  }
  odb::dbBox_create $region $x0 $bottom $x1 $y1
  set group [odb::dbGroup_create $region lane_${lane}_channel]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "macros: lane %d channel %.3f-%.3f um holds %d cells, %.0f%% of its area, %d clock-buffer rows" \
    $lane [expr { $x0 / double($dbu) }] [expr { $x1 / double($dbu) }] [llength $cells] [expr { 100 * $fill }] $bands]
}

# ------------------------------------------------------------------ inbound block
# The output FIFO's enables come from lst_rready, which arrives at 45% of the
# period and fans out to every entry bit. Left free, each lane's entries sit
# by its channel and the enable spans the whole row, so the inbound registers
# and the gates on their data pins are kept in one square at the east end of
# the band, beside the lst_ pins. The long wires are then the read data into
# the FIFO, which have the whole cycle.
set members [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if { ![string match u_inbound.* [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set cells [list $inst]
  set data [$inst findITerm D]
  if { $data != "NULL" && [$data getNet] != "NULL" } {
    foreach iterm [[$data getNet] getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && ![$driver isBlock] && ![[$driver getMaster] isSequential] } {
        lappend cells $driver
      }
    }
  }
  foreach cell $cells {
    if { [$cell getGroup] == "NULL" && ![dict exists $members [$cell getName]] } {
      dict set members [$cell getName] $cell
      set area [expr { $area + [[$cell getMaster] getWidth] * double([[$cell getMaster] getHeight]) / $dbu / $dbu }]
    }
  }
}
set side [snap_up [expr { sqrt($::env(INBOUND_BLOCK_SPREAD) * $area) }] $grid_y]
set x0 [expr { $core_x1 - $side }]
set y0 [expr { [lindex $::list_row 3] + 2 * $halo }]
set region [odb::dbRegion_create $block inbound_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
  [expr { round($core_x1 * $dbu) }] [expr { round(($y0 + $side) * $dbu) }]
set group [odb::dbGroup_create $region inbound_block]
foreach inst [dict values $members] {
  $group addInst $inst
}
puts [format "macros: inbound block %.1f um square at %.3f %.3f holds %d cells (%.0f um2)" \
  $side $x0 $y0 [dict size $members] $area]

write_stage_def 2_2_floorplan_macro
