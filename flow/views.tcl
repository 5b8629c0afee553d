# ============================================================================
# views.tcl
# Timing, abstract, netlist and constraint views of the layout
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
set raw $::env(VIEWS_RAW)

# ------------------------------------------------------------------ arrival helpers
proc pin_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list $early $late [expr { ($early + $late) / 2.0 }]]
}

proc is_clock_gate { cell } {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $output] } {
      return 1
    }
  }
  return 0
}

proc summary { arrivals } {
  if { [llength $arrivals] == 0 } {
    return "{\"count\": 0}"
  }
  set early [lmap entry $arrivals { lindex $entry 0 }]
  set late [lmap entry $arrivals { lindex $entry 1 }]
  set middle [lmap entry $arrivals { lindex $entry 2 }]
  return [format "{\"count\": %d, \"early_min\": %.2f, \"late_max\": %.2f, \"mid_min\": %.2f, \"mid_mean\": %.2f, \"mid_max\": %.2f}" \
    [llength $arrivals] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$middle] [expr { [tcl::mathop::+ {*}$middle] / [llength $middle] }] \
    [tcl::mathfunc::max {*}$middle]]
}

# ------------------------------------------------------------------ mode constraints
# The port delays are written against a reference pin here. views_finish.py
# turns them into plain numbers with the arrivals of the SS and FF sessions.
set step $::env(VIEWS_STEP)
if { $step eq "mode" } {
  write_sdc -no_timestamp $raw/${name}_$::env(VIEWS_MODE).sdc
  exit
}

set corner $::env(VIEWS_CORNER)

# ------------------------------------------------------------------ clock arrivals
# This session reads the mode's own SDC, driving cell included, and the
# SPEF of the model session. Arrivals are the midpoint of early and late,
# as the port budgets count them. Macros and clock gates are not sinks of
# the tree.
if { $step eq "arrivals" } {
  read_spef $out/${name}_$corner.spef

  # Port registers take data from a signal input or drive an output. The
  # clocks and the scan enable, which reaches every flip-flop, do not count.
  set signal_inputs [get_ports -filter "direction == input"]
  set signal_inputs [lsearch -all -inline -not -regexp [lmap port $signal_inputs { get_full_name $port }] {^(clk_core|clk_ring|scan_en)$}]
  set port_cells {}
  foreach pin [get_fanout -from [get_ports $signal_inputs] -endpoints_only] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set output_starts {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set output_starts [get_full_name $pin] 1
  }

  set entries {}
  foreach clock_name {clk_core clk_ring} {
    set sinks {}
    set ports {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set arrival [pin_arrival $pin]
      if { [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock] } {
        lappend macros $arrival
        continue
      }
      if { [is_clock_gate $cell] } {
        continue
      }
      lappend sinks $arrival
      if { [dict exists $port_cells [get_full_name $cell]] || [dict exists $output_starts [get_full_name $pin]] } {
        lappend ports $arrival
      }
    }
    set reference [lindex [at_mean_arrival $clock_name] end]
    lassign [pin_arrival $reference] reference_early reference_late
    lappend entries [format "  \"%s\": {\"reference\": {\"pin\": \"%s\", \"early\": %.2f, \"late\": %.2f},\n    \"registers\": %s,\n    \"port_registers\": %s,\n    \"macros\": %s}" \
      $clock_name [get_full_name $reference] $reference_early $reference_late \
      [summary $sinks] [summary $ports] [summary $macros]]
  }
  set file [open $out/${name}_${corner}_clocks.json w]
  puts $file "{\"corner\": \"$corner\",\n[join $entries ",\n"]}"
  close $file
  exit
}

# ------------------------------------------------------------------ parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX)
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

# ------------------------------------------------------------------ timing model
# Only this corner's libraries are loaded, so clock-to-output and hold arcs
# are this corner's alone. The SDC sets no driving cell, which would
# otherwise be counted into every arc.
write_timing_model -library_name ${name}_$corner $raw/${name}_$corner.lib

# ------------------------------------------------------------------ abstract and netlists
# Fill, decap and tap cells have no logic, so the logical netlist leaves
# them out. The physical netlist keeps every placed instance.
if { $corner eq "TT" } {
  write_abstract_lef -bloat_occupied_layers $raw/$name.lef

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      dict set physical $master 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $raw/$name.v
  write_verilog -remove_cells {} $raw/${name}_physical.v
}
