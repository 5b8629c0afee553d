# ============================================================================
# scan_rules.tcl
# Chain rules shared by both scan stitches
# ============================================================================

# ------------------------------------------------------------------ clock roots
# A flip-flop belongs to the clock port reached by walking its clock net back
# through buffers, inverters and clock gates.
set ::root_of_net [dict create]
proc clock_root { net } {
  if { [dict exists $::root_of_net $net] } {
    return [dict get $::root_of_net $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set root [$bterm getName]
    }
  }
  if { $root == "" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set input [$driver findITerm CLK]
        if { $input == "NULL" } {
          set input [$driver getFirstInput]
        }
        if { $input != "NULL" && [$input getNet] != "NULL" } {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  dict set ::root_of_net $net $root
  return $root
}

# ------------------------------------------------------------------ sources
# The domains that reach a net through logic: a flip-flop's clock, or the
# side of a port. A flip-flop fed from another domain or from a reset pin is
# the first stage of a crossing and must not end a chain, where the scan-out
# port would see it settle.
set ::domains_of_net [dict create]
proc port_domain { name } {
  if { [string match rst_* $name] } {
    return async
  }
  if { [string match ring_* $name] } {
    return clk_ring
  }
  if { [string match scan_* $name] || [string match clk_* $name] } {
    return ""
  }
  return clk_core
}

proc net_domains { net } {
  if { [dict exists $::domains_of_net $net] } {
    return [dict get $::domains_of_net $net]
  }
  dict set ::domains_of_net $net {}
  set domains {}
  foreach bterm [$net getBTerms] {
    lappend domains [port_domain [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [[$driver getMaster] isSequential] } {
      set clock [$driver findITerm CLK]
      if { $clock != "NULL" && [$clock getNet] != "NULL" } {
        lappend domains [clock_root [$clock getNet]]
      }
    } elseif { ![$driver isBlock] } {
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend domains {*}[net_domains [$input getNet]]
        }
      }
    }
  }
  set domains [lsort -unique [lsearch -all -inline -not $domains ""]]
  dict set ::domains_of_net $net $domains
  return $domains
}

# ------------------------------------------------------------------ collect
# Returns the scan flip-flops by clock and marks crossing first stages in
# ::crossing. Spare flip-flops stay out of the chains.
proc scan_flops { block } {
  set flops [dict create clk_core {} clk_ring {}]
  set ::crossing [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if { ![dict exists $flops $root] } {
      error "scan flip-flop [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
    set domains [net_domains [[$inst findITerm D] getNet]]
    if { "async" in $domains || [llength [lsearch -all -inline -not $domains $root]] > 0 } {
      dict set ::crossing $inst 1
    }
  }
  return $flops
}

# ------------------------------------------------------------------ chain ends
proc end_clear { chain } {
  for { set k [expr { [llength $chain] - 1 }] } { $k >= 0 } { incr k -1 } {
    if { ![dict exists $::crossing [lindex $chain $k]] } {
      set last [lindex $chain $k]
      set chain [lreplace $chain $k $k]
      return [linsert $chain end $last]
    }
  }
  error "every flip-flop of a chain is a crossing stage"
}

# ------------------------------------------------------------------ nets
proc output_net { block inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# A tie or buffer left driving nothing once its load is taken is removed,
# with its input net if that is left dead too. A flip-flop output is kept,
# because the stitch connects it again.
set ::removed_cells 0
proc remove_dead { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
    if { [$driver isBlock] || [[$driver getMaster] isSequential] } {
      return
    }
    lappend drivers $driver
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr ::removed_cells
    foreach input $inputs {
      remove_dead $input
    }
  }
}

# ------------------------------------------------------------------ stitch
# Chain i runs from scan_in[i] through SI and QN of each stage to
# scan_out[i].
proc stitch_chains { block chains } {
  set index 0
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      error "chain $index has no scan port"
    }

    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if { $old != "NULL" && $old != $previous } {
      remove_dead $old
    }
    incr index
  }
}

# ------------------------------------------------------------------ chain file
proc write_chain_file { path chains core_chains } {
  set chain_file [open $path w]
  puts $chain_file "\{"
  puts $chain_file "  \"note\": \"Each stage is an SDFH flip-flop with output QN, so every stage inverts the shifted value.\","
  puts $chain_file "  \"chains\": \["
  set index 0
  set entries {}
  foreach chain $chains {
    set clock [expr { $index < $core_chains ? "clk_core" : "clk_ring" }]
    set names [lmap inst $chain { format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$inst getName]] }]
    lappend entries [format "    \{\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d,\n     \"cells\": \[%s\]\}" \
      $index $clock $index $index [llength $chain] [join $names ", "]]
    incr index
  }
  puts $chain_file [join $entries ",\n"]
  puts $chain_file "  \]"
  puts $chain_file "\}"
  close $chain_file
}

# ------------------------------------------------------------------ balance
proc check_balance { tag chains core_chains } {
  set lengths [lmap chain [lrange $chains 0 end-1] { llength $chain }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "$tag: $core_chains core chains of $shortest to $longest flip-flops, ring chain of [llength [lindex $chains end]]"
  puts "$tag: [dict size $::crossing] crossing first stages kept off the chain ends"
  if { $longest > 1.1 * $shortest } {
    error "core chains differ by more than 10%"
  }
}
