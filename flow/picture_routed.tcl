# ============================================================================
# picture_routed.tcl
# Layout picture of the routed block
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

save_image -resolution 0.1 {*}$options $::env(FLOW_PICTURE_PNG)
