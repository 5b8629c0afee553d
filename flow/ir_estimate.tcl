# ============================================================================
# ir_estimate.tcl
# Static drop estimate of one rail for floorplan trials
# ============================================================================

# Supply pins are the rail's M7 strap segments under its bump footprints, so
# the grid is fed where the package feeds it. Instance power comes from a
# power report of a routed run; instances that the report does not name, such
# as buffers added since, draw nothing, so the figure is a trial estimate.

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)

# ------------------------------------------------------------------ resistances
# Sheet resistance is the platform's per-micron figure at the layer's minimum
# width; a via's is per cut. Layers named in IR_IDEAL are made near-ideal to
# find where the drop accrues.
set ideal [expr { [info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {} }]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if { [regexp {^set_layer_rc -layer (M[1-7]) -resistance (\S+)} $line -> name kohm] } {
    set layer [$tech findLayer $name]
    set ohms [expr { $kohm * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron]) }]
  } elseif { [regexp {^set_layer_rc -via (V[1-6]) -resistance (\S+)} $line -> name kohm] } {
    set layer [$tech findLayer $name]
    set ohms [expr { $kohm * 1000.0 }]
  } else {
    continue
  }
  if { [lsearch $ideal $name] >= 0 } {
    set ohms 1e-6
  }
  $layer setResistance $ohms
  puts [format "ir_estimate: %s %.4g ohm" $name $ohms]
}
close $rc_file

# ------------------------------------------------------------------ power
foreach net [$block getNets] {
  if { [$net getSigType] eq "POWER" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS)
  } elseif { [$net getSigType] eq "GROUND" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

set report [open $::env(IR_POWER)]
gets $report header
set watts [dict create]
while { [gets $report line] >= 0 } {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $report

set total 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $watts $name] } {
    set power [dict get $watts $name]
    if { [[$inst getMaster] isBlock] && [info exists ::env(IR_MACRO_MW)] } {
      set power [expr { $power + [dict get $::env(IR_MACRO_MW) [[$inst getMaster] getName]] / 1000.0 }]
    }
    psm::set_inst_power $inst $scene $power
    set total [expr { $total + $power }]
  }
}
puts [format "ir_estimate: %.2f mW on named instances" [expr { $total * 1000 }]]

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
