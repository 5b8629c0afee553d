# ============================================================================
# scan_restitch.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

source $::env(FLOW_DIR)/scan_rules.tcl

set block [ord::get_db_block]
set core_chains $::env(SCAN_CHAINS_CORE)
set flops [scan_flops $block]

# ------------------------------------------------------------------ leaves
# A leaf is the net on a flip-flop's clock pin, placed at its driver.
set leaf_of [dict create]
set leaf_place [dict create]
foreach inst [concat {*}[dict values $flops]] {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  dict set leaf_of $inst $leaf
  if { [dict exists $leaf_place $leaf] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set box [[$driver getInst] getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  dict set leaf_place $leaf [list [$box xCenter] [$box yCenter]]
}
puts "scan_restitch: [dict size $leaf_place] clock leaves"

# ------------------------------------------------------------------ old order
# The stage that feeds each SI pin, found through any buffers on the way.
proc scan_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    set input [$inst getFirstInput]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc same_leaf_hops { leaf_of } {
  set same 0
  set hops 0
  dict for {inst leaf} $leaf_of {
    set source [scan_source [$inst findITerm SI]]
    if { $source == "" || ![dict exists $leaf_of $source] } {
      continue
    }
    incr hops
    if { [dict get $leaf_of $source] eq $leaf } {
      incr same
    }
  }
  return [list $same $hops]
}

lassign [same_leaf_hops $leaf_of] old_same old_hops

# ------------------------------------------------------------------ unstitch
# Every SI pin and scan-out port is freed first. Buffers that placement
# repair put on the old shift nets then drive nothing and go with their nets.
set old_nets {}
dict for {inst leaf} $leaf_of {
  set si [$inst findITerm SI]
  if { [$si getNet] != "NULL" } {
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
}
for { set index 0 } { $index <= $core_chains } { incr index } {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { [$scan_out getNet] != "NULL" } {
    lappend old_nets [[$scan_out getNet] getName]
    $scan_out disconnect
  }
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    remove_dead $net
  }
}
puts "scan_restitch: $::removed_cells cells removed from the old shift nets"

# ------------------------------------------------------------------ order
# Leaves are cut into vertical stripes by the x of their buffers, and the
# sequence is cut into chains of equal count, so one leaf at most is shared
# by two chains. Each chain climbs the west half of its stripe and comes
# down the east half, leaf by leaf, and takes the flip-flops of a leaf by
# nearest neighbour.
proc center { inst } {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc nearest_path { insts x y } {
  set path {}
  while { [llength $insts] > 0 } {
    set best 0
    set best_distance 1e18
    set k 0
    foreach inst $insts {
      lassign [center $inst] u v
      set distance [expr { abs($u - $x) + abs($v - $y) }]
      if { $distance < $best_distance } {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    set next [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend path $next
    lassign [center $next] x y
  }
  return $path
}

proc order_chain { insts start leaf_of leaf_place } {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [dict get $leaf_of $inst] $inst
  }
  set keyed [lmap leaf [dict keys $members] { list {*}[dict get $leaf_place $leaf] $leaf }]
  set by_x [lsort -real -index 0 $keyed]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -real -index 1 [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -real -index 1 -decreasing [lrange $by_x $half end]]

  lassign $start x y
  set chain {}
  foreach entry [concat $up $down] {
    set path [nearest_path [dict get $members [lindex $entry 2]] $x $y]
    lappend chain {*}$path
    lassign [center [lindex $path end]] x y
  }
  return [end_clear $chain]
}

proc port_place { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Stable sorts, last key first: leaf x, then leaf, then flip-flop x.
set keyed [lmap inst [dict get $flops clk_core] {
  list {*}[dict get $leaf_place [dict get $leaf_of $inst]] [dict get $leaf_of $inst] [lindex [center $inst] 0] $inst
}]
set keyed [lsort -real -index 3 $keyed]
set keyed [lsort -dictionary -index 2 $keyed]
set core_flops [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 4 }]

set count [llength $core_flops]
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  lappend chains [order_chain [lrange $core_flops $first $last] [port_place $block "scan_in\[$chain\]"] \
    $leaf_of $leaf_place]
}
lappend chains [order_chain [dict get $flops clk_ring] [port_place $block "scan_in\[$core_chains\]"] \
  $leaf_of $leaf_place]

# ------------------------------------------------------------------ stitch
stitch_chains $block $chains

# ------------------------------------------------------------------ port buffers
# The last stage's output also drives logic, so each scan_out port gets a
# buffer of its own at the port, as the flow gave every port before the tree.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for { set index 0 } { $index <= $core_chains } { incr index } {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [port_place $block "scan_out\[$index\]"] port_x port_y
  set core [$block getCoreArea]
  set x [expr { min(max($port_x, [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max($port_y, [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# ------------------------------------------------------------------ report
lassign [same_leaf_hops $leaf_of] new_same new_hops
puts "scan_restitch: shift hops within one leaf, $old_same of $old_hops before and $new_same of $new_hops now"
check_balance scan_restitch $chains $core_chains
write_chain_file $::env(SCAN_CHAIN_FILE) $chains $core_chains
