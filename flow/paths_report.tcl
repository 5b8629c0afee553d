# ============================================================================
# paths_report.tcl
# Worst setup paths of a saved stage at one corner
# ============================================================================

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)

set ::clock_tree_built $::env(PATHS_TREE_BUILT)
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -$::env(PATHS_PARASITICS)

# ------------------------------------------------------------------ clock gate behind a pin
# Walks the clock net back from a register's clock pin through buffers and
# inverters, and gives the first clock gate met, or "-".
proc clock_gate_of { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "-"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [$inst getName]
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      return "-"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "-"
}

proc clock_pin_of { pin } {
  set inst [$pin getInst]
  if { $inst eq "NULL" } {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CK} } {
      return $iterm
    }
  }
  return ""
}

# ------------------------------------------------------------------ paths
# The worst paths overall, then the worst few from the macros, from and to
# the ports and into the clock-gate enables, so that each class shows up
# even where the logic paths fill the overall list.
set count $::env(PATHS_COUNT)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if { [llength $paths] == 0 } {
  puts "paths_report: FAIL no setup path found"
  exit 1
}
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set class_paths {}
foreach selection [list [list -from $macros] [list -from [all_inputs]] [list -to [all_outputs]] [list -to $enables]] {
  lappend class_paths {*}[find_timing_paths -path_delay max {*}$selection -group_path_count 5 -endpoint_path_count 1]
}

set out [open $::env(PATHS_OUT) w]
puts $out [join {slack_ps cells logic_cells launch_ps capture_ps launch_gate capture_gate start_cell class_only startpoint endpoint} "\t"]
set entries {}
foreach path $paths {
  lappend entries [list $path 0]
}
foreach path $class_paths {
  lappend entries [list $path 1]
}
foreach entry $entries {
  lassign $entry path class_only
  set cells 0
  set logic 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    incr cells
    if { ![regexp {^(BUF|INV|HB)} $cell] } {
      incr logic
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch 0.0
  set capture 0.0
  set launch_gate "-"
  set capture_gate "-"
  set start_cell "-"
  if { [catch { sta::sta_to_db_pin $start } start_db] } {
    set start_db NULL
  }
  if { [catch { sta::sta_to_db_pin $end } end_db] } {
    set end_db NULL
  }
  if { $start_db ne "NULL" } {
    set start_cell [[[$start_db getInst] getMaster] getName]
    set clock_pin [clock_pin_of $start_db]
    if { $clock_pin ne "" } {
      set name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
      set launch [get_property [get_pins $name] arrival_max_rise]
      set launch_gate [clock_gate_of $clock_pin]
    }
  }
  if { $end_db ne "NULL" } {
    set clock_pin [clock_pin_of $end_db]
    if { $clock_pin ne "" } {
      set name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
      set capture [get_property [get_pins $name] arrival_max_rise]
      set capture_gate [clock_gate_of $clock_pin]
    }
  }
  puts $out [format "%.1f\t%d\t%d\t%.1f\t%.1f\t%s\t%s\t%s\t%d\t%s\t%s" [get_property $path slack] $cells $logic \
    $launch $capture $launch_gate $capture_gate $start_cell $class_only [get_full_name $start] [get_full_name $end]]
}
close $out
puts "paths_report: [llength $paths] worst and [llength $class_paths] class paths written to $::env(PATHS_OUT)"
