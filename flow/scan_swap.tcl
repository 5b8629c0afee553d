# ============================================================================
# scan_swap.tcl
# Scan twins for every flip-flop
# ============================================================================

source $::env(FLOW_DIR)/stage_def.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------ swap
# The masters differ in pin count, so each flip-flop is rebuilt under its own
# name. A DFFHQx4 has Q where its twin has QN: an inverter on D keeps the
# function, and the chain then sees one more inversion like every other stage.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN?(x[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D Q QN} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]

  [$scan_inst findITerm CLK] connect [dict get $nets CLK]
  [$scan_inst findITerm SE] connect $scan_enable
  if { [dict exists $nets QN] } {
    [$scan_inst findITerm QN] connect [dict get $nets QN]
    [$scan_inst findITerm D] connect [dict get $nets D]
  } else {
    set data [odb::dbNet_create $block ${name}_scan_d]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inv]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $data
    [$scan_inst findITerm D] connect $data
    if { [dict exists $nets Q] } {
      [$scan_inst findITerm QN] connect [dict get $nets Q]
    }
    incr inverted
  }
  incr swapped
}

# ------------------------------------------------------------------ check
set plain 0
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    incr plain
  }
}
puts "scan_swap: $swapped flip-flops swapped to scan twins ($inverted with an inverter on D), $plain left"
if { $plain > 0 || $swapped == 0 } {
  error "scan swap incomplete: $swapped swapped, $plain plain flip-flops left"
}

write_stage_def 2_1_floorplan
