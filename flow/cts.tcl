# ============================================================================
# cts.tcl
# Clock trunk and macro clock pins before the tree
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]

# ------------------------------------------------------------------ macro clock pins
# The macros leave the clock until the register tree stands. post_cts.tcl
# hangs each on a leaf net of that tree, so the builder gives them no
# separate, early tree of their own.
set macro_clock_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" } {
      $iterm disconnect
      incr macro_clock_pins
    }
  }
}
puts "cts: $macro_clock_pins macro clock pins taken off the clock"

# ------------------------------------------------------------------ channel clock rows
# The rows that macros.tcl kept free across each lane channel are opened,
# so the tree can put the channel registers' leaf buffers inside it.
set opened 0
foreach region [$block getRegions] {
  if { ![string match lane_*_channel [$region getName]] } {
    continue
  }
  set x0 1e18
  set x1 -1e18
  foreach box [$region getBoundaries] {
    set x0 [expr { min($x0, [$box xMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 } {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
}
puts "cts: $opened channel clock-buffer rows opened"

# ------------------------------------------------------------------ tree arguments
# The tree is built from the clock pins, so that the builder balances the
# branches behind the clock gates against the rest. The trunk is drawn
# ahead of the tree's root afterwards (post_cts.tcl).
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::env(CTS_ARGS) [list \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew $::env(CLOCK_MAX_SKEW) \
  -max_slew $::env(CLOCK_MAX_SLEW) \
  -max_sink_slew $::env(CLOCK_MAX_SLEW) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -apply_ndr none]

# ------------------------------------------------------------------ estimates
# Clock wires above the leaves route on M6 and M7, as the trunk does.
set_wire_rc -clock -layers {M6 M7}
