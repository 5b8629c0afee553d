# ============================================================================
# synth.tcl
# gatesyn synthesis of the page-list builder
# ============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform [file join $root build platform asap7_m7]
set out      [file join $root build synth]
if {[info exists ::env(SYNTH_OUT)]} {
    set out [file normalize $::env(SYNTH_OUT)]
}
set lib_dir  [file join $platform lib NLDM]

if {![file isdirectory $platform]} {
    error "platform copy $platform is missing; run flow/setup_stack.py first"
}
file mkdir $out
set_thread_count 4

# ---------------------------------------------------------------- libraries
# LVT comes first and sets the units. SLVT is offered for the late paths and
# its share is checked after the run. The macros come last.
foreach vt {LVT SLVT} {
    foreach part {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                  OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                  SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty [file join $lib_dir asap7sc7p5t_[format $part $vt]]
    }
}
read_liberty [file join $lib_dir fakeram_256x128.lib]
read_liberty [file join $lib_dir fakeram7_128x64.lib]

read_lef -tech [file join $platform lef asap7_tech_1x_201209.lef]
read_lef -library [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef -library [file join $platform lef asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef -library [file join $platform lef fakeram_256x128.lef]
read_lef -library [file join $platform lef fakeram7_128x64.lef]
source [file join $platform setRC.tcl]

# Flops are limited to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan. DFFHQx4 has no scan twin. The small cells follow the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------- registers
# Registers keep their names and polarity so that sign-off's RTL check and
# the equivalence checker pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- sources
# The make rule copies rtl/ into the build folder first, so the netlist and
# the equivalence reference are built from the same snapshot of the sources.
set rtl [file join $out rtl]
set sources [list [file join $rtl plb_pkg.sv]]
foreach file [lsort [glob [file join $rtl *.sv]]] {
    if {[file tail $file] ne "plb_pkg.sv"} {
        lappend sources $file
    }
}
read_rtl -top oxbow_plb {*}$sources
read_sdc -read_dir /opt/signoff [file join $root constraints oxbow_plb_func.sdc]

# Instantiated clock gates stay, also where the enable is constant.
set_dont_touch [get_cells -quiet -hierarchical *u_icg*]

# ---------------------------------------------------------------- synthesis
synthesize -stages [file join $out stages]

# ---------------------------------------------------------------- results
write_netlist [file join $out oxbow_plb.v]
report_results > [file join $out results.rpt]
report_cell_usage > [file join $out cells.rpt]
report_design_area > [file join $out area.rpt]
report_worst_slack -max -digits 1 > [file join $out slack.rpt]
report_tns -max -digits 1 >> [file join $out slack.rpt]
report_checks -path_count 20 -group_path_count 20 -digits 1 > [file join $out paths.rpt]

# Layout estimate behind FLOW-040, by module. The slack above counts the
# high-fanout nets that are left to layout as unbuffered, the estimate does not.
report_estimate -path_count 4 > [file join $out estimate.rpt]

# Vt mix by instance count, macros and tie cells included
set mix [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
        set vt other
    }
    dict incr mix $vt
}
set total 0
foreach count [dict values $mix] {
    incr total $count
}
set channel [open [file join $out vt_mix.rpt] w]
dict for {vt count} $mix {
    puts $channel [format "%-6s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $channel [format "%-6s %7d" total $total]
close $channel
