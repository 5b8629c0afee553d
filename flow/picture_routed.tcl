# ============================================================================
# picture_routed.tcl
# Layout picture of the routed block and its spares
# ============================================================================

foreach lef $::env(FLOW_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# ------------------------------------------------------------------ view
# Supply nets and cell names are hidden, so the signal and clock wiring on
# M2 to M7 shows over the cells and macros.
set options {}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Misc/Regions false}
lappend options -display_option [list "Misc/Scale bar" true]

# The picture covers the die exactly, so that picture_spares.py can mark
# the spare modules on it from the DEF.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
lappend options -area [list [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] \
  [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]]

save_image -resolution 0.1 {*}$options $::env(FLOW_PICTURE_PNG)
