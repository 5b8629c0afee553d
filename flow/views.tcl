# ============================================================================
# views.tcl
# Timing, parasitic and constraint views of the final layout
# ============================================================================

# ------------------------------------------------------------------ design
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set name $::env(VIEWS_NAME)
set out $::env(VIEWS_DIR)

# ------------------------------------------------------------------ mode constraints
# The written SDC holds the port delays as numbers, counted from the mean
# clock arrival of this layout, so it needs none of the project's scripts.
if { [info exists ::env(VIEWS_MODE)] } {
  write_sdc -no_timestamp $out/${name}_$::env(VIEWS_MODE).sdc
  exit
}

# ------------------------------------------------------------------ parasitics
set corner $::env(VIEWS_CORNER)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX)
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

# ------------------------------------------------------------------ timing model
# Only this corner's libraries are loaded, so clock-to-output and hold arcs
# are this corner's alone. The SDC sets no driving cell, which would
# otherwise be counted into every arc.
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

# ------------------------------------------------------------------ abstract
if { $corner eq "TT" } {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
