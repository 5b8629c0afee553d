# ============================================================================
# pins_placed.tcl
# Pin sides after pin placement
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

set sides [dict create]
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if { [$bterm getSigType] in {POWER GROUND} || [llength $pins] == 0 } {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side inside
  if { [$box yMax] >= [$die yMax] } {
    set side north
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  } elseif { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  }
  regexp {^([a-z]+_)} [$bterm getName] -> prefix
  dict incr sides "$prefix $side"
}
dict for {key count} $sides {
  puts "pins_placed: $key $count"
}

write_stage_def 3_2_place_iop
