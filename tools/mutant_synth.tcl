# ============================================================================
# mutant_synth.tcl
# gatesyn synthesis of a mutated copy of the RTL
# ============================================================================

# Words: mutated RTL folder, output folder, platform copy, SDC file, top
lassign $argv rtl out platform sdc top
set lib_dir [file join $platform lib NLDM]

file mkdir $out
set_thread_count 4

# ---------------------------------------------------------------- libraries
# The same cells, rules and register policy as the block's own synthesis, so
# that the equivalence job reads the mutant as it would read the netlist.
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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- sources
set sources [list [file join $rtl plb_pkg.sv]]
foreach file [lsort [glob [file join $rtl *.sv]]] {
    if {[file tail $file] ne "plb_pkg.sv"} {
        lappend sources $file
    }
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

set_dont_touch [get_cells -quiet -hierarchical *u_icg*]

# ---------------------------------------------------------------- synthesis
synthesize -stages [file join $out stages]
write_netlist [file join $out $top.v]
