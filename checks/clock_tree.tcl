# ============================================================================
# clock_tree.tcl
# Clock arrival and slew at one corner and mode
# ============================================================================

# Inputs come from the environment, one session for each corner and mode.
set tech_lef   $::env(CHECK_TECH_LEF)
set cell_lefs  $::env(CHECK_CELL_LEFS)
set libs       $::env(CHECK_LIBS)
set def_file   $::env(CHECK_DEF)
set sdc_file   $::env(CHECK_SDC)
set spef_file  $::env(CHECK_SPEF)
set clock_name $::env(CHECK_CLOCK)
set out_file   $::env(CHECK_OUT)
set slew_pins  [expr {[info exists ::env(CHECK_SLEW)] && $::env(CHECK_SLEW)}]

# ------------------------------------------------------------------ design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

set out [open $out_file w]

# ------------------------------------------------------------------ sinks
# Register and macro clock pins come from the timer. Each macro's clock pin
# is added by name as well, so a macro that the clock never reaches is
# still listed, with no arrival.
set sinks [all_registers -clock $clock_name -clock_pins]
foreach macro $::env(CHECK_MACROS) {
  foreach inst [get_cells -quiet -filter "ref_name == $macro" *] {
    set pin [get_pins -quiet [get_full_name $inst]/$::env(CHECK_MACRO_CLOCK_PIN)]
    if {$pin eq ""} {
      error "macro [get_full_name $inst] has no pin $::env(CHECK_MACRO_CLOCK_PIN)"
    }
    lappend sinks $pin
  }
}
set sinks [lsort -unique $sinks]

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return $value
}

foreach pin $sinks {
  puts $out "sink [get_full_name $pin] [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]"
}

# ------------------------------------------------------------------ tree pins
# Every pin from the clock ports to the sinks, through buffers, inverters
# and gates, with its worst slew.
if {$slew_pins} {
  set seen [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet [get_full_name $source]]
      if {$net ne "" && $net ne "NULL"} {
        lappend nets $net
      }
      puts $out "pin [get_full_name $source] [get_property $source slew_max]"
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      puts $out "pin [get_full_name $pin] [get_property $pin slew_max]"
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![regexp $::env(CHECK_TREE_CELLS) $master]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        puts $out "pin [get_full_name $output] [get_property $output slew_max]"
        if {$next ne "" && $next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
}

close $out
puts "clock_tree: [llength $sinks] sinks of $clock_name written to $out_file"
