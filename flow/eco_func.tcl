# ============================================================================
# eco_func.tcl
# Functional patch on the routed database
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
set db [ord::get_db]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

source $::env(ECO_PATCH_TCL)
source $::env(FLOW_DIR)/scan_rules.tcl

proc eco_fail { message } {
  puts "eco_func: FAIL $message"
  exit 1
}

proc um { value } {
  return [expr { $value / $::dbu }]
}

# ------------------------------------------------------------------ parasitics
define_process_corner -ext_model_index 0 X
proc eco_extract { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_OUT)/eco_func_$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT)/eco_func_$label.spef
  }
  foreach corner {slow fast} {
    puts [format "eco_func: %s, %s corner setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner [sta::find_corner $corner]] [sta::worst_slack -min -corner [sta::find_corner $corner]]]
  }
}
eco_extract start

# The router's timer sees only wire slew on a tree whose input is held by
# case analysis, so slew is repaired with the enable free, as in the timing
# ECO. Hold is repaired so too, which times the shift paths into SI.
proc with_enable_free { script } {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------ start record
proc cell_states { block } {
  set states {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc wire_lengths { block } {
  set lengths {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    dict set lengths [$net getName] [expr { $wire eq "NULL" ? 0 : [$wire getLength] }]
  }
  return $lengths
}

set start_cells [cell_states $block]
set start_wires [wire_lengths $block]
set start_fill {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    dict incr start_fill [[$inst getMaster] getName]
  }
}

# ------------------------------------------------------------------ patch check
# Every name is checked before the first edit, so a patch that does not fit
# the database leaves it untouched.
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    eco_fail "no instance $name in the start layout"
  }
  return $inst
}

proc scan_twin { master_name } {
  if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    eco_fail "flip-flop master $master_name has no scan twin"
  }
  return SDFH${drive}_ASAP7_75t_$vt
}

foreach name $patch_nets {
  if { [$block findNet $name] ne "NULL" } {
    eco_fail "new net $name is already in the start layout"
  }
}
foreach name $patch_remove {
  if { [[[find_inst $name] getMaster] isFiller] } {
    eco_fail "removed cell $name is a filler"
  }
}
foreach entry $patch_cells {
  lassign $entry kind name master_name pins clock
  if { [$block findInst $name] ne "NULL" } {
    eco_fail "new cell $name is already in the start layout"
  }
  if { $kind eq "flop" } {
    set master_name [scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    eco_fail "no master $master_name for $name"
  }
  foreach {pin net} $pins {
    if { [$master findMTerm $pin] eq "NULL" } {
      eco_fail "$master_name of $name has no pin $pin"
    }
    if { $net ni $patch_nets && [$block findNet $net] eq "NULL" } {
      eco_fail "$name/$pin names net $net, which is neither new nor in the start layout"
    }
  }
}
foreach entry $patch_reconnect {
  lassign $entry name pin net
  if { [[find_inst $name] findITerm $pin] eq "NULL" } {
    eco_fail "$name has no pin $pin"
  }
  if { $net ni $patch_nets && [$block findNet $net] eq "NULL" } {
    eco_fail "$name/$pin is moved to net $net, which is neither new nor in the start layout"
  }
}

# ------------------------------------------------------------------ places
# A new cell starts at the centroid of the pins it joins: the driver of an
# existing net it reads, the loads of an existing net it drives, and the
# other pins of a new net, where the places of other new cells are found by
# a few rounds of averaging.
proc iterm_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set removed_names [lsort -unique $patch_remove]
set fixed_points {}
set patch_pins {}
foreach entry $patch_cells {
  lassign $entry kind name master_name pins
  foreach {pin net} $pins {
    dict lappend patch_pins $net $name
    if { $net in $patch_nets } {
      continue
    }
    set net_object [$block findNet $net]
    set output [expr { $pin in {Y QN Q CON SN GCLK H L} }]
    foreach iterm [$net_object getITerms] {
      if { [[$iterm getInst] getName] in $removed_names } {
        continue
      }
      if { ($output && [$iterm isInputSignal]) || (!$output && [$iterm isOutputSignal]) } {
        dict lappend fixed_points $name [iterm_point $iterm]
      }
    }
    foreach bterm [$net_object getBTerms] {
      set box [$bterm getBBox]
      dict lappend fixed_points $name [list [$box xCenter] [$box yCenter]]
    }
  }
}
foreach entry $patch_reconnect {
  lassign $entry inst_name pin net
  if { [dict exists $patch_pins $net] } {
    foreach name [dict get $patch_pins $net] {
      dict lappend fixed_points $name [iterm_point [[find_inst $inst_name] findITerm $pin]]
    }
  }
}

set all_points [concat {*}[dict values $fixed_points]]
if { [llength $all_points] == 0 } {
  eco_fail "no cell of the patch joins the start layout"
}
proc mean { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { round($x / [llength $points]) }] [expr { round($y / [llength $points]) }]]
}

set targets {}
foreach entry $patch_cells {
  set name [lindex $entry 1]
  dict set targets $name [mean [expr { [dict exists $fixed_points $name] ? [dict get $fixed_points $name] : $all_points }]]
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach entry $patch_cells {
    lassign $entry kind name master_name pins
    set points [expr { [dict exists $fixed_points $name] ? [dict get $fixed_points $name] : {} }]
    foreach {pin net} $pins {
      if { $net in $patch_nets } {
        foreach other [dict get $patch_pins $net] {
          if { $other ne $name } {
            lappend points [dict get $targets $other]
          }
        }
      }
    }
    if { [llength $points] > 0 } {
      dict set targets $name [mean $points]
    }
  }
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# ------------------------------------------------------------------ spare cells
# A patch gate takes an unused spare of its function (the master's name
# without drive and Vt) within reach instead of a new cell. Spare
# flip-flops are left alone, because a register must carry its own name
# and the spare plan keeps every spare's name.
proc cell_function { master_name } {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {} function
  return $function
}

proc spare_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isSpecial] } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_[0-9]+_(hi|lo)$} [$net getName]]) } {
      return 0
    }
  }
  return 1
}

set reconnected_spares {}
foreach entry $patch_reconnect {
  if { [string match spare_* [lindex $entry 0]] } {
    dict set reconnected_spares [lindex $entry 0] 1
  }
}

set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match spare_* $name] && ![dict exists $reconnected_spares $name] && [spare_free $inst] } {
    set box [$inst getBBox]
    dict lappend spares [cell_function [[$inst getMaster] getName]] [list $name [$box xCenter] [$box yCenter]]
  }
}

set spare_reach [expr { $::env(SPARE_REACH) * $dbu }]
set spare_of {}
set spare_for {}
foreach entry $patch_cells {
  lassign $entry kind name master_name
  set function [cell_function $master_name]
  if { $kind eq "flop" || ![dict exists $spares $function] } {
    continue
  }
  set best ""
  set best_distance $spare_reach
  foreach candidate [dict get $spares $function] {
    lassign $candidate spare x y
    set gap [distance [list $x $y] [dict get $targets $name]]
    if { $gap <= $best_distance && ![dict exists $spare_of $spare] } {
      set best $spare
      set best_distance $gap
    }
  }
  if { $best ne "" } {
    dict set spare_of $best $name
    dict set spare_for $name [list $best $best_distance]
  }
}

# ------------------------------------------------------------------ clock leaves
# A leaf is a net of the clock's tree that drives register clock pins. Only
# leaves with no clock gate between them and the port may clock a new
# flip-flop.
set ::ungated_root {}
proc ungated_root { net } {
  if { [dict exists $::ungated_root $net] } {
    return [dict get $::ungated_root $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set root [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if { $root eq "" && $driver ne "NULL" } {
    set inst [$driver getInst]
    set input [$inst getFirstInput]
    if { ![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isSequential] && $input ne "NULL"
         && [$input getNet] ne "NULL" } {
      set root [ungated_root [$input getNet]]
    }
  }
  dict set ::ungated_root $net $root
  return $root
}

set clock_sinks {}
set enable_sinks {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set point [list [$box xCenter] [$box yCenter]]
  dict lappend clock_sinks [[$inst findITerm CLK] getNet] $point
  dict lappend enable_sinks [[$inst findITerm SE] getNet] $point
}

proc nearest_net { sinks point } {
  set best ""
  set best_distance 1e18
  dict for {net points} $sinks {
    foreach sink $points {
      set gap [distance $sink $point]
      if { $gap < $best_distance } {
        set best $net
        set best_distance $gap
      }
    }
  }
  return [list $best $best_distance]
}

set leaves {}
dict for {net points} $clock_sinks {
  set root [ungated_root $net]
  set sinks [expr { [llength [$net getITerms]] - 1 }]
  if { $root ne "" && $sinks < $::env(CLOCK_LEAF_SINKS) } {
    dict set leaves $root $net $points
  }
}

# ------------------------------------------------------------------ chains
set chains {}
foreach entry $chain_order {
  lassign $entry index clock names
  dict set chains $index [list $clock [lmap name $names { find_inst $name }]]
}

proc inst_point { inst } {
  if { [dict exists $::targets [$inst getName]] } {
    return [dict get $::targets [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# ------------------------------------------------------------------ edits
# Nets whose pins change lose their wires and are routed again, on the
# flow's layers: signals on M2 to M7, clock nets above the leaves on M6 and
# M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set changed_nets {}
proc touch { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::changed_nets [$net getName] $net
  }
}

proc move_pin { iterm net } {
  touch [$iterm getNet]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A used spare and its tie nets lose the dont_touch that kept repair off
# them while they were open.
set tie_nets {}
proc release_spare { inst } {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [regexp {^spare_[0-9]+_(hi|lo)$} [$net getName]] } {
      $net setDoNotTouch 0
      dict set ::tie_nets [$net getName] $net
    }
  }
}

foreach name $patch_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# ------------------------------------------------------------------ cells
set added {}
set spares_used {}
set new_flops {}
foreach entry $patch_cells {
  lassign $entry kind name master_name pins clock
  if { $kind eq "flop" } {
    set master_name [scan_twin $master_name]
  }
  if { [dict exists $spare_for $name] } {
    lassign [dict get $spare_for $name] spare_name gap
    set inst [find_inst $spare_name]
    release_spare $inst
    foreach {pin net_name} $pins {
      move_pin [$inst findITerm $pin] [$block findNet $net_name]
    }
    set box [$inst getBBox]
    dict set targets $name [list [$box xCenter] [$box yCenter]]
    dict set spares_used $spare_name [list [[$inst getMaster] getName] "$name of the patch" [um $gap]]
  } else {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [dict get $targets $name] x y
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
      move_pin [$inst findITerm $pin] [$block findNet $net_name]
    }
    dict set added $name [list $master_name $kind]
  }
  if { $kind eq "flop" } {
    lappend new_flops [list $inst $clock]
  }
}

# ------------------------------------------------------------------ pins moved
foreach entry $patch_reconnect {
  lassign $entry inst_name pin net_name
  set inst [find_inst $inst_name]
  if { [string match spare_* $inst_name] } {
    release_spare $inst
    dict set spares_used $inst_name [list [[$inst getMaster] getName] "$pin on $net_name" 0.0]
  }
  move_pin [$inst findITerm $pin] [$block findNet $net_name]
}

# ------------------------------------------------------------------ cells removed
# A removed chain member hands its scan input to the next stage.
set removed {}
foreach name $patch_remove {
  set inst [find_inst $name]
  dict for {index chain} $chains {
    lassign $chain clock members
    set position [lsearch -exact $members $inst]
    if { $position < 0 } {
      continue
    }
    if { $position == [llength $members] - 1 } {
      eco_fail "removed cell $name ends chain $index"
    }
    move_pin [[lindex $members $position+1] findITerm SI] [[$inst findITerm SI] getNet]
    dict set chains $index [list $clock [lreplace $members $position $position]]
    puts "eco_func: $name leaves chain $index"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  dict set removed $name [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------ clock, enable and chain
# Each new flip-flop hangs on the nearest ungated leaf of its clock, reads
# the nearest leaf net of the scan-enable tree, and goes into the chain of
# its clock where it lengthens the shift path least, between two stages.
set clock_reach [expr { $::env(CLOCK_REACH) * $dbu }]
set flop_notes {}
foreach entry $new_flops {
  lassign $entry inst clock
  set name [$inst getName]
  set point [inst_point $inst]

  if { ![dict exists $leaves $clock] } {
    eco_fail "no ungated leaf of $clock with room for $name"
  }
  lassign [nearest_net [dict get $leaves $clock] $point] leaf gap
  if { $gap > $clock_reach } {
    eco_fail [format "the nearest ungated leaf of %s lies %.1f um from %s" $clock [um $gap] $name]
  }
  move_pin [$inst findITerm CLK] $leaf
  dict lappend flop_notes $name [list clock_leaf [$leaf getName] [format %.2f [um $gap]]]
  if { [llength [$leaf getITerms]] - 1 >= $::env(CLOCK_LEAF_SINKS) } {
    dict unset leaves $clock $leaf
  } else {
    dict set leaves $clock $leaf [concat [dict get $leaves $clock $leaf] [list $point]]
  }

  lassign [nearest_net $enable_sinks $point] enable gap
  if { $gap > $clock_reach } {
    eco_fail [format "the nearest scan-enable leaf lies %.1f um from %s" [um $gap] $name]
  }
  move_pin [$inst findITerm SE] $enable
  dict lappend enable_sinks $enable $point
  dict lappend flop_notes $name [list scan_enable [$enable getName] [format %.2f [um $gap]]]

  set best ""
  dict for {index chain} $chains {
    lassign $chain chain_clock members
    if { $chain_clock ne $clock } {
      continue
    }
    set points [lmap member $members { inst_point $member }]
    for { set k 0 } { $k < [llength $members] - 1 } { incr k } {
      set a [lindex $points $k]
      set b [lindex $points $k+1]
      set cost [expr { [distance $a $point] + [distance $point $b] - [distance $a $b] }]
      if { $best eq "" || $cost < $best_cost } {
        set best [list $index $k]
        set best_cost $cost
      }
    }
  }
  if { $best eq "" } {
    eco_fail "no chain of $clock for $name"
  }
  lassign $best index k
  set members [lindex [dict get $chains $index] 1]
  set previous [lindex $members $k]
  set next [lindex $members $k+1]
  move_pin [$inst findITerm SI] [[$next findITerm SI] getNet]
  move_pin [$next findITerm SI] [output_net $block $inst]
  touch [[$inst findITerm QN] getNet]
  dict set chains $index [list $clock [linsert $members $k+1 $inst]]
  dict lappend flop_notes $name [list chain $index "[$previous getName] [$next getName]" [format %.2f [um $best_cost]]]
  puts [format "eco_func: %s on leaf %s, enable %s, chain %d between %s and %s (+%.1f um)" $name \
    [$leaf getName] [$enable getName] $index [$previous getName] [$next getName] [um $best_cost]]
}

foreach net [dict values $tie_nets] {
  $net setDoNotTouch 1
}
foreach spare [dict keys $spares_used] {
  set inst [$block findInst $spare]
  if { $inst ne "NULL" } {
    $inst setDoNotTouch 1
  }
}

# ------------------------------------------------------------------ nets left
# A net left with no pin goes, a net with loads and no driver stops the
# stage, and a net that drives nothing is reported.
set nets_removed {}
set floating {}
dict for {name net} $changed_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers == 0 && $loads == 0 } {
    lappend nets_removed $name
    dict unset changed_nets $name
    odb::dbNet_destroy $net
  } elseif { $drivers != 1 } {
    eco_fail "net $name has $drivers drivers and $loads loads"
  } elseif { $loads == 0 } {
    lappend floating $name
  }
}
puts "eco_func: [dict size $added] cells added, [dict size $spares_used] spare cells used,\
  [dict size $removed] cells removed, [llength $nets_removed] empty nets removed"
if { [llength $floating] > 0 } {
  puts "eco_func: [llength $floating] nets drive nothing: [lrange $floating 0 9]"
}

# ------------------------------------------------------------------ placement
# Fillers and decaps go only where new cells must stand: a window of
# FILL_ROWS rows and the cell's width plus FILL_CLEARANCE on each side.
set fill_removed {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc clear_fill { windows } {
  set by_row {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for { set row [expr { int($y0 / $::row_height) - 1 }] } { $row * $::row_height < $y1 } { incr row } {
      dict lappend by_row $row $window
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { ![$master isFiller] } {
      continue
    }
    set box [$inst getBBox]
    set row [expr { [$box yMin] / $::row_height }]
    if { ![dict exists $by_row $row] } {
      continue
    }
    foreach window [dict get $by_row $row] {
      lassign $window x0 y0 x1 y1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        dict incr ::fill_removed [$master getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

proc fill_windows { names } {
  set clearance [expr { $::env(FILL_CLEARANCE) * $::dbu }]
  set windows {}
  foreach name $names {
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set half [expr { [[$inst getMaster] getWidth] / 2 + $clearance }]
    set rows [expr { $::env(FILL_ROWS) / 2.0 }]
    lappend windows [list [expr { $x - $half }] [expr { $y - $rows * $::row_height }] \
      [expr { $x + $half }] [expr { $y + $rows * $::row_height }]]
  }
  return $windows
}

# Every other cell is LOCKED while the legalizer runs and PLACED again after
# it, so only the named cells can move.
proc place_only { names } {
  set movable {}
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

clear_fill [fill_windows [dict keys $added]]
place_only [dict keys $added]

# No start cell may have moved. Removed cells are left out of the
# comparison.
proc moved_cells { before } {
  set moved {}
  set now [cell_states $::block]
  dict for {name state} $before {
    if { [dict exists $now $name] && [lrange [dict get $now $name] 1 end] ne [lrange $state 1 end] } {
      lappend moved $name
    }
  }
  return $moved
}
set moved [moved_cells $start_cells]
if { [llength $moved] > 0 } {
  eco_fail "[llength $moved] start cells moved, first [lrange $moved 0 4]"
}
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ------------------------------------------------------------------ routing
# An ECO route can stop on a pin without access (DRT-1231) on a net that
# was not touched. The wires of every net named in the message are then
# removed too and the route is run again.
set routed_nets {}
proc route_changed { label } {
  foreach name [dict keys $::changed_nets] {
    dict set ::routed_nets $name 1
  }
  foreach net [dict values $::changed_nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_func: $label, [dict size $::changed_nets] nets to route again"
  global_route -end_incremental
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    set report $::env(ECO_OUT)/eco_func_${label}_drc.rpt
    if { ![catch { detailed_route -output_drc $report -verbose 1 } message] } {
      if { [file size $report] > 0 } {
        eco_fail "detailed routing of $label left violations, listed in $report"
      }
      return
    }
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    global_route -start_incremental
    foreach word [regexp -all -inline {[^\s:,()]+} $message] {
      set inst [$::block findInst [lindex [split $word /] 0]]
      if { $inst ne "NULL" } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && ![$net isSpecial] } {
            touch $net
            if { [$net getWire] ne "NULL" } {
              odb::dbWire_destroy [$net getWire]
            }
          }
        }
      }
    }
    foreach name [dict keys $::changed_nets] {
      dict set ::routed_nets $name 1
    }
    puts "eco_func: DRT-1231 in $label, attempt $attempt, [dict size $::changed_nets] nets now routed again"
    global_route -end_incremental
  }
  eco_fail "detailed routing of $label stopped on DRT-1231 three times"
}

route_changed patch
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_extract patched

# ------------------------------------------------------------------ timing repair
# Setup at SS and hold at FF are repaired on the patch alone: every start
# cell is dont_touch for the repair, and so is every net but the new ones
# and the data and shift nets whose pins the patch changed, so only new
# cells are sized and only those nets are buffered. Clock leaves and
# scan-enable leaves stay held. Shift hold is repaired with the enable
# free. The flags are restored before routing. A round is repeated on the
# new extraction while either margin is missed, three rounds at most.
proc clock_net { net } {
  if { [$net getSigType] eq "CLOCK" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc margins_met {} {
  return [expr { [sta::worst_slack -max -corner [sta::find_corner slow]] >= $::env(SETUP_SLACK_MARGIN)
                 && [sta::worst_slack -min -corner [sta::find_corner fast]] >= $::env(HOLD_SLACK_MARGIN) }]
}

set repaired {}
set resized {}
set swapped {}
for { set repair_round 1 } { $repair_round <= 3 && ![margins_met] } { incr repair_round } {
  set patched_cells [cell_states $block]
  set repair_nets {}
  foreach name [concat $patch_nets [dict keys $routed_nets]] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![clock_net $net] && ![dict exists $enable_sinks $net] && ![$net isDoNotTouch] } {
      dict set repair_nets $name 1
    }
  }
  global_route -start_incremental
  set held_insts {}
  set held_set {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if { ![dict exists $added [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held_insts $inst
      dict set held_set $inst 1
    }
  }
  foreach net [$block getNets] {
    if { ![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco_func: repair round $repair_round may buffer [dict size $repair_nets] nets and size [dict size $added] cells"

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

  # A patch cone that joins a late start path can miss setup with every new
  # cell sized. The start cells on the paths that still miss may then change
  # Vt in place: the footprints are equal, so they neither move nor need new
  # wires.
  set late [find_timing_paths -path_delay max -corner slow -slack_max $::env(SETUP_SLACK_MARGIN) \
              -group_path_count 200 -endpoint_path_count 5]
  set swappable {}
  foreach path_end $late {
    foreach point [get_property $path_end points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      if { ![[$inst getMaster] isSequential] && [dict exists $held_set $inst] } {
        dict set swappable $inst 1
      }
    }
  }
  if { [dict size $swappable] > 0 } {
    puts "eco_func: [llength $late] late paths, [dict size $swappable] start cells may change Vt"
    foreach inst [dict keys $swappable] {
      $inst setDoNotTouch 0
    }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap -match_cell_footprint
    foreach inst [dict keys $swappable] {
      $inst setDoNotTouch 1
    }
  }

  with_enable_free { repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) }
  with_enable_free { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) }

  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  set moving {}
  set swaps 0
  dict for {name state} [cell_states $block] {
    if { ![dict exists $patched_cells $name] } {
      dict set repaired $name [lindex $state 0]
      dict set added $name [list [lindex $state 0] repair]
      lappend moving $name
    } elseif { [lindex [dict get $patched_cells $name] 0] eq [lindex $state 0] } {
      continue
    } elseif { [dict exists $added $name] } {
      set first [expr { [dict exists $resized $name] ? [lindex [dict get $resized $name] 0]
                                                      : [lindex [dict get $patched_cells $name] 0] }]
      dict set resized $name [list $first [lindex $state 0]]
      dict set added $name [list [lindex $state 0] [lindex [dict get $added $name] 1]]
      lappend moving $name
    } else {
      set before [$db findMaster [lindex [dict get $patched_cells $name] 0]]
      set after [[$block findInst $name] getMaster]
      if { [$before getWidth] != [$after getWidth] } {
        eco_fail "start cell $name changed from [$before getName] to [$after getName], another footprint"
      }
      dict set swapped $name 1
      incr swaps
    }
  }
  puts "eco_func: repair round $repair_round added or resized [llength $moving] cells and changed the Vt of $swaps\
    start cells"

  if { [llength $moving] == 0 } {
    global_route -end_incremental
    if { $swaps == 0 } {
      break
    }
    eco_extract repair_$repair_round
    continue
  }
  set changed_nets {}
  foreach name $moving {
    foreach iterm [[$block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
  clear_fill [fill_windows $moving]
  set legal_cells [cell_states $block]
  place_only [dict keys $added]
  set moved [moved_cells $start_cells]
  if { [llength $moved] > 0 } {
    eco_fail "[llength $moved] start cells moved in repair, first [lrange $moved 0 4]"
  }
  foreach name [concat $moving [moved_cells $legal_cells]] {
    foreach iterm [[$block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
  route_changed repair_$repair_round
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  eco_extract repair_$repair_round
}

# ------------------------------------------------------------------ slack of the patch
# Setup at SS and hold at FF in function mode through every new or used
# cell: through its outputs, or into D and out of CLK for a flip-flop, and
# shift hold into SI with the enable free.
proc path_slack { kind corner args } {
  set paths [find_timing_paths -path_delay $kind -corner $corner {*}$args]
  if { [llength $paths] == 0 } {
    return unconstrained
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set slack_rows {}
set patch_insts [dict keys $added]
lappend patch_insts {*}[dict keys $spares_used]
foreach name $patch_insts {
  set inst [find_inst $name]
  if { [[$inst getMaster] isSequential] } {
    set data [sta::db_to_sta_pin [$inst findITerm D]]
    set clock [sta::db_to_sta_pin [$inst findITerm CLK]]
    lappend slack_rows [list $name D [path_slack max slow -to $data] [path_slack min fast -to $data]]
    lappend slack_rows [list $name CLK [path_slack max slow -from $clock] [path_slack min fast -from $clock]]
    with_enable_free {
      set shift [sta::db_to_sta_pin [$inst findITerm SI]]
      lappend slack_rows [list $name SI [path_slack max slow -to $shift] [path_slack min fast -to $shift]]
    }
  } else {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend outputs [sta::db_to_sta_pin $iterm]
      }
    }
    if { [llength $outputs] > 0 } {
      lappend slack_rows [list $name output [path_slack max slow -through $outputs] [path_slack min fast -through $outputs]]
    }
  }
}
foreach row $slack_rows {
  puts [format "eco_func: slack %-40s %-6s setup SS %10s ps, hold FF %10s ps" {*}$row]
}

# ------------------------------------------------------------------ record
set record [open $::env(ECO_OUT)/eco_func_record.tsv w]
puts $record "# eco_func_record.tsv, written by flow/eco_func.tcl"
puts $record "# record\tname\tdetail"

foreach name [lsort [dict keys $added]] {
  lassign [dict get $added $name] master_name role
  set box [[$block findInst $name] getBBox]
  puts $record [format "cell_added\t%s\t%s\t%s\t%.3f\t%.3f" $name $master_name $role [um [$box xMin]] [um [$box yMin]]]
}
dict for {name master_name} $removed {
  puts $record "cell_removed\t$name\t$master_name"
}
dict for {name masters} $resized {
  puts $record "cell_resized\t$name\t[join $masters \t]"
}
set final_cells [cell_states $block]
dict for {name state} $start_cells {
  if { [dict exists $final_cells $name] && [lindex [dict get $final_cells $name] 0] ne [lindex $state 0] } {
    puts $record "cell_resized\t$name\t[lindex $state 0]\t[lindex [dict get $final_cells $name] 0]"
  }
}
dict for {name value} $spares_used {
  lassign $value master_name use gap
  puts $record [format "spare_used\t%s\t%s\t%s\t%.2f" $name $master_name $use $gap]
}
dict for {name notes} $flop_notes {
  foreach note $notes {
    puts $record "[lindex $note 0]\t$name\t[join [lrange $note 1 end] \t]"
  }
}

set final_fill {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    dict incr final_fill [[$inst getMaster] getName]
  }
}
set fill_taken 0
dict for {master_name count} $fill_removed {
  puts $record "filler_removed\t$master_name\t$count"
  incr fill_taken $count
}
foreach master_name [lsort -unique [concat [dict keys $start_fill] [dict keys $final_fill]]] {
  set before [expr { [dict exists $start_fill $master_name] ? [dict get $start_fill $master_name] : 0 }]
  set after [expr { [dict exists $final_fill $master_name] ? [dict get $final_fill $master_name] : 0 }]
  if { $before != $after } {
    puts $record "filler_count\t$master_name\t$before\t$after"
  }
}

set final_wires [wire_lengths $block]
set wire_added 0
set rerouted 0
set router_moved 0
foreach name [lsort [dict keys $final_wires]] {
  set after [dict get $final_wires $name]
  set before [expr { [dict exists $start_wires $name] ? [dict get $start_wires $name] : 0 }]
  if { $before == $after && ![dict exists $routed_nets $name] } {
    continue
  }
  if { [dict exists $routed_nets $name] } {
    set reason "pins changed"
    incr rerouted
  } else {
    set reason "moved by the router"
    incr router_moved
  }
  set wire_added [expr { $wire_added + $after - $before }]
  puts $record [format "net_rerouted\t%s\t%.3f\t%.3f\t%s" $name [um $before] [um $after] $reason]
}
foreach name $nets_removed {
  set before [dict get $start_wires $name]
  set wire_added [expr { $wire_added - $before }]
  puts $record [format "net_removed\t%s\t%.3f" $name [um $before]]
}
foreach row $slack_rows {
  puts $record "slack\t[join $row \t]"
}
set summary [format "%d cells added, %d removed, %d resized, %d start cells to another Vt, %d spare cells used,\
  %d fillers removed, %d nets routed again, %d moved by the router, %+.3f um of wire" [dict size $added] \
  [dict size $removed] [dict size $resized] [dict size $swapped] [dict size $spares_used] $fill_taken $rerouted \
  $router_moved [um $wire_added]]
puts $record "summary\t$summary"
close $record
puts "eco_func: $summary"

# ------------------------------------------------------------------ results
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(ECO_OUT)/eco_func_slow_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(ECO_OUT)/eco_func_fast_hold.rpt
with_enable_free {
  report_check_types -max_slew -max_capacitance -digits 1 > $::env(ECO_OUT)/eco_func_electrical.rpt
}

# The spare pins now off their tie nets, in the fix list form of the spare
# check.
set fix_list [open $::env(ECO_OUT)/eco_func_spares.tsv w]
puts $fix_list "# Spare cells connected by flow/eco_func.tcl, one line a pin (generated)"
puts $fix_list "# instance\tmodule\tmaster\tpin\tnet"
foreach name [lsort [dict keys $spares_used]] {
  set inst [find_inst $name]
  regexp {^spare_([0-9]+)_} $name -> module
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && ![regexp {^spare_[0-9]+_(hi|lo)$} [$net getName]] } {
      puts $fix_list "$name\t$module\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
close $fix_list

set chain_lists [lmap index [lsort -integer [dict keys $chains]] { lindex [dict get $chains $index] 1 }]
write_chain_file $::env(SCAN_CHAIN_FILE) $chain_lists $::env(SCAN_CHAINS_CORE)
puts "eco_func: chains of [lmap chain $chain_lists { llength $chain }] flip-flops"

write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
