# ============================================================================
# clock_trim.tcl
# Tree cell sizes that hold clk_core sinks in a window
# ============================================================================

# Each buffer that drives register or macro clock pins of clk_core, and
# whose sinks leave a window around the registers' mean late arrival at the
# slow corner, takes the tree cell size that keeps them nearest the window
# with at most 50 ps of slew at its sinks. A macro's window ends half the
# macro lead before the mean. Sizes only: no net is changed.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK"
                                    || [[$iterm getMTerm] getName] eq "CLK") } {
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc window_miss { sinks low high } {
  set miss 0.0
  set slew 0.0
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set miss [expr { $miss + max(0.0, $late - $high) + max(0.0, $low - $late) }]
    set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
  }
  return [list $miss $slew]
}

proc trim_clock_tree { block window lead label } {
  set arrivals {}
  set buffers {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
      set pin [get_pins [$inst getName]/CLK]
      if { [get_full_name [get_property $pin clocks]] eq "clk_core" } {
        lappend arrivals [get_property $pin arrival_max_rise]
        dict set buffers [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" } {
          dict set buffers [[[$iterm getNet] getFirstOutput] getInst] 1
        }
      }
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set low [expr { $mean - $window / 2.0 }]
  set high [expr { $mean + $window / 2.0 }]
  set macro_high [expr { $mean - $lead / 2.0 }]
  puts [format "%s: clk_core registers %.1f to %.1f ps late at the slow corner, window %.1f to %.1f ps" \
    $label [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $low $high]

  set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set trimmed 0
  set outside 0
  foreach buffer [dict keys $buffers] {
    set size [[$buffer getMaster] getName]
    if { [lsearch -exact $sizes $size] < 0 } {
      continue
    }
    set sinks [clock_sinks [[$buffer findITerm Y] getNet]]
    set top $high
    if { [[[[sta::sta_to_db_pin [lindex $sinks 0]] getInst] getMaster] isBlock] } {
      set top $macro_high
    }
    lassign [window_miss $sinks $low $top] best_miss
    if { $best_miss == 0.0 } {
      continue
    }
    set best_size $size
    set start_miss $best_miss
    foreach candidate $sizes {
      replace_cell [$buffer getName] $candidate
      lassign [window_miss $sinks $low $top] miss slew
      if { $slew <= 50.0 && $miss < $best_miss } {
        set best_size $candidate
        set best_miss $miss
      }
    }
    replace_cell [$buffer getName] $best_size
    if { $best_size ne $size } {
      incr trimmed
    }
    if { $best_miss > 0.0 } {
      incr outside
    }
    puts [format "%s: %s %s to %s, %d sinks %.1f ps outside the window in all, now %.1f" $label \
      [$buffer getName] $size $best_size [llength $sinks] $start_miss $best_miss]
  }
  puts "$label: $trimmed clock buffers resized to trim skew, $outside still outside the window"
}
