# ============================================================================
# macro_plan.tcl
# Macro positions derived from the core outline
# ============================================================================

# Positions lie on 0.432 um in x (sites and M5 tracks) and on 2.16 um in y
# (rows and M4 tracks), which keeps the macros' M4 pins on track.

set plan_block [ord::get_db_block]
set plan_db [ord::get_db]
set plan_dbu [$plan_block getDbUnitsPerMicron]
set plan_core [$plan_block getCoreArea]
set core_x0 [expr { [$plan_core xMin] / double($plan_dbu) }]
set core_y0 [expr { [$plan_core yMin] / double($plan_dbu) }]
set core_x1 [expr { [$plan_core xMax] / double($plan_dbu) }]
set core_y1 [expr { [$plan_core yMax] / double($plan_dbu) }]

set grid_x 0.432
set grid_y 2.16
proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}
proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

# ------------------------------------------------------------------ sizes
set list_master [$plan_db findMaster fakeram_256x128]
set cache_master [$plan_db findMaster fakeram7_128x64]
set list_width [expr { [$list_master getWidth] / double($plan_dbu) }]
set list_height [expr { [$list_master getHeight] / double($plan_dbu) }]
set cache_width [expr { [$cache_master getWidth] / double($plan_dbu) }]
set cache_height [expr { [$cache_master getHeight] / double($plan_dbu) }]

set channel_width 12.096
set pair_gap 1.728
set pair_pitch [expr { 2 * $list_width + $channel_width + $pair_gap }]
set cache_gap 4.32

# ------------------------------------------------------------------ list row
# The row starts a tapped strip (over 14 um) short of the east edge when the
# core leaves that much room west of it, and flush with the edge otherwise.
set row_width [expr { 4 * $pair_pitch - $pair_gap }]
set east_gap 15.12
set west_room [expr { $core_x1 - $core_x0 - $cache_width - $row_width }]
if { $west_room - $east_gap < 15.12 } {
  set east_gap 0.0
}

set ::macro_plan [dict create]
set row_east [expr { $core_x1 - $east_gap }]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set g1_x [snap_down [expr { $row_east - $list_width - $lane * $pair_pitch }] $grid_x]
  set g0_x [snap_down [expr { $g1_x - $channel_width - $list_width }] $grid_x]
  dict set ::macro_plan u_list_mem.u_sram_g0_l${lane}.u_macro [list $g0_x $core_y0 MY]
  dict set ::macro_plan u_list_mem.u_sram_g1_l${lane}.u_macro [list $g1_x $core_y0 R0]
  set row_west $g0_x
}
set ::list_row [list $row_west $core_y0 [expr { $row_east }] [expr { $core_y0 + $list_height }]]

# ------------------------------------------------------------------ walk cache
set entry_y [snap_up [expr { $core_y0 + $cache_height + $cache_gap }] $grid_y]
dict set ::macro_plan u_walk_cache.u_sram_tag.u_macro [list $core_x0 $core_y0 MY]
dict set ::macro_plan u_walk_cache.u_sram_entry.u_macro [list $core_x0 $entry_y MY]
set ::walk_cache_stack [list $core_x0 $core_y0 [expr { $core_x0 + $cache_width }] \
  [expr { $entry_y + $cache_height }]]
