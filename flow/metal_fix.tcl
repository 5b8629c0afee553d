# ============================================================================
# metal_fix.tcl
# Large-page fault fix from spare cells on the release 1.2 layout
# ============================================================================

# ------------------------------------------------------------------ design
define_corners slow fast
foreach lib $::env(FIX_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FIX_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FIX_ODB)
set block [ord::get_db_block]
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc fix_fail { message } {
  puts "metal_fix: FAIL $message"
  exit 1
}

# ------------------------------------------------------------------ timing
# Worst slack at both corners on the start's own extraction, against which
# the fixed layout is reported.
define_process_corner -ext_model_index 0 X
proc fix_timing { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FIX_OUT)/fix_$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FIX_OUT)/fix_$label.spef
  }
  foreach corner {slow fast} {
    puts [format "metal_fix: %s, %s corner setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner [sta::find_corner $corner]] [sta::worst_slack -min -corner [sta::find_corner $corner]]]
  }
}
fix_timing start

# ------------------------------------------------------------------ start record
# Every instance, fill and taps included, must keep its master, place,
# orientation and status.
proc cell_states { block } {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set start_cells [cell_states $block]

# ------------------------------------------------------------------ nets of the fix
# The fault condition is an OR gate on the QN net of dir_entry[0], beside
# the inverter that gives dir_entry[0] to the walk-cache write data.
proc find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fix_fail "no instance $name"
  }
  return $inst
}

proc pin_net { block inst_name pin } {
  set iterm [[find_inst $block $inst_name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fix_fail "$inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc loads_of { net pattern } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]] } {
      lappend found $iterm
    }
  }
  return $found
}

set present_n [pin_net $block {u_walker.dir_entry\[0\]$_DFFE_PP_} QN]
set large_n   [pin_net $block {u_walker.dir_entry\[7\]$_DFFE_PP_} QN]

set inverters [loads_of $present_n INV*]
set or_gates  [loads_of $present_n OR2*]
if { [llength $inverters] != 1 || [llength $or_gates] != 1 } {
  fix_fail "[$present_n getName] has [llength $inverters] inverters and [llength $or_gates] OR gates, not one of each"
}
set present [[[lindex $inverters 0] getInst] findITerm Y]
set present [$present getNet]
set fault_pin [lindex $or_gates 0]
puts "metal_fix: dir_entry\[0\] on [$present getName], its complement on [$present_n getName],\
  fault gate [[$fault_pin getInst] getName]/[[$fault_pin getMTerm] getName]; ~dir_entry\[7\] on [$large_n getName]"

# ------------------------------------------------------------------ spare cells
# Module 54's first NAND2 stands 8.7 um from the inverter of dir_entry[0],
# 8.1 um from dir_entry[7] and 21.6 um from the fault gate (cell origins),
# the least sum of any spare NAND2 of the plan.
# NAND(dir_entry[0], ~dir_entry[7]) is ~dir_entry[0] | dir_entry[7], the
# gate's new input.
set spare_module 54
set spare_nand   spare_54_nand_0
set tie_high     spare_54_hi
set fix_net_name fix_dir_unusable

set nand [find_inst $block $spare_nand]
set tie  [$block findNet $tie_high]
if { $tie eq "NULL" } {
  fix_fail "no tie net $tie_high"
}
foreach pin {A B} {
  set iterm [$nand findITerm $pin]
  if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie_high } {
    fix_fail "$spare_nand/$pin is not on $tie_high"
  }
}
if { [[$nand findITerm Y] getNet] ne "NULL" } {
  fix_fail "$spare_nand/Y is not open"
}

# ------------------------------------------------------------------ connections
global_route -start_incremental

$nand setDoNotTouch 0
$tie setDoNotTouch 0
set fix_net [odb::dbNet_create $block $fix_net_name]
$fix_net setSigType SIGNAL
foreach {pin net} [list A $present B $large_n] {
  set iterm [$nand findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
[$nand findITerm Y] connect $fix_net
$fault_pin disconnect
$fault_pin connect $fix_net
$nand setDoNotTouch 1
$tie setDoNotTouch 1

# Only the nets whose pins changed lose their wires and are routed again.
set changed [list $present_n $present $large_n $tie $fix_net]
foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ------------------------------------------------------------------ routing
detailed_route -output_drc $::env(FIX_OUT)/fix_route_drc.rpt -verbose 1
global_connect

# ------------------------------------------------------------------ cell record
set moved 0
dict for {name state} [cell_states $block] {
  if { ![dict exists $start_cells $name] } {
    fix_fail "instance $name was added"
  }
  if { [dict get $start_cells $name] ne $state } {
    puts "metal_fix: $name changed from [dict get $start_cells $name] to $state"
    incr moved
  }
}
if { $moved > 0 || [dict size $start_cells] != [llength [$block getInsts]] } {
  fix_fail "$moved instances changed, [expr { [dict size $start_cells] - [llength [$block getInsts]] }] removed"
}
puts "metal_fix: [dict size $start_cells] instances unchanged in master, place, orientation and status"

# The spare cells used, pin by pin, for the spare-cell check.
set list_file [open $::env(FIX_OUT)/fix_spares.tsv w]
puts $list_file "# Spare cells connected by flow/metal_fix.tcl, one line a pin (generated)"
puts $list_file "# instance\tmodule\tmaster\tpin\tnet"
foreach pin {A B Y} {
  puts $list_file "$spare_nand\t$spare_module\t[[$nand getMaster] getName]\t$pin\t[[[$nand findITerm $pin] getNet] getName]"
}
close $list_file

set net_file [open $::env(FIX_OUT)/fix_nets.txt w]
foreach net $changed {
  puts $net_file [$net getName]
}
close $net_file

# ------------------------------------------------------------------ timing
# Setup at the slow corner and hold at the fast one of the paths through
# the new gate, on the extracted wires.
fix_timing fixed
set through [get_pins $spare_nand/Y]
report_checks -path_delay max -corner slow -through $through -group_path_count 3 -digits 1 -fields {slew cap fanout} \
  > $::env(FIX_OUT)/fix_setup.rpt
report_checks -path_delay min -corner fast -through $through -group_path_count 3 -digits 1 \
  > $::env(FIX_OUT)/fix_hold.rpt
foreach {kind corner} {max slow min fast} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through $through] 0]
  puts [format "metal_fix: %s slack through %s/Y at the %s corner %.1f ps" \
    [expr { $kind eq "max" ? "setup" : "hold" }] $spare_nand $corner [get_property $path slack]]
}

# ------------------------------------------------------------------ results
write_db $::env(FIX_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(FIX_OUT)/6_1_fill.sdc
