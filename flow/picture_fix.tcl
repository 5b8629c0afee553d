# ============================================================================
# picture_fix.tcl
# Layout picture of the area of the metal fix
# ============================================================================

foreach lef $::env(FLOW_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# ------------------------------------------------------------------ view
# Supply nets and names are hidden. picture_fix.py draws the changed nets
# over this picture from the DEF, so its area is given exactly.
set options {}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Misc/Regions false}
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) -area $::env(FLOW_PICTURE_AREA) {*}$options $::env(FLOW_PICTURE_PNG)
