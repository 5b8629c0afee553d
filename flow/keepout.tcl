# ============================================================================
# keepout.tcl
# Placement keep-out and inbound block release
# ============================================================================

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]

# ------------------------------------------------------------------ inbound block
# The floorplan keeps the inbound registers in one square beside the lst_
# pins. On the frozen netlist that square doubled the global-route demand
# (49.5% of all tracks against 26.5% without it) and overflowed at its west
# and north edges, where the read data of four lanes and the select trees of
# the output mux cross into it. Setup still meets after the tree without it,
# so the region is released before global placement.
foreach region [$block getRegions] {
  if { [$region getName] ne "inbound_block" } {
    continue
  }
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr members
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "keepout: inbound block released, $members cells"
}

# ------------------------------------------------------------------ east strip
# The strip between the east end of the list row and the core edge is open
# only to the north, so logic placed there must route over the lane 0 macro
# (390% of capacity there at global route). A soft blockage keeps global
# placement out of it, and legalization, the tree and fill may still use
# its rows.
set row_east 0
set row_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_list_mem.* [$inst getName]] } {
    set box [$inst getBBox]
    set row_east [expr { max($row_east, [$box xMax]) }]
    set row_top [expr { max($row_top, [$box yMax]) }]
  }
}

if { [$core xMax] > $row_east } {
  set strip [list [expr { $row_east / $dbu }] [expr { [$core yMin] / $dbu }] \
    [expr { [$core xMax] / $dbu }] [expr { $row_top / $dbu }]]
  create_blockage -region $strip -soft
  puts [format "keepout: soft blockage from (%.3f, %.3f) to (%.3f, %.3f)" {*}$strip]
}
