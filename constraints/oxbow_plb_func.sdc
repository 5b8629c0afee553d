# ============================================================================
# oxbow_plb_func.sdc
# Function-mode constraints of the page-list builder
# ============================================================================

# ---------------------------------------------------------------- clocks
set core_period 1000.0
set ring_period 8000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan shift is off in function mode. The layout flow may set ::scan_en_free
# to leave the enable free, so that shift paths also get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% each way.
foreach macro {fakeram_256x128 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl

proc port_budget {clock period share ports} {
    set delay [expr {$period * $share / 100.0}]
    set outside [at_mean_arrival $clock]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# ---------------------------------------------------------------- port groups
# Chains 0 to 15 are clocked by clk_core, chain 16 by clk_ring.
set core_scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ring_scan_ports {scan_in[16] scan_out[16]}
set reset_share 40

# ---------------------------------------------------------------- clk_core interfaces
port_budget clk_core $core_period 40 {cmd_* sts_*}
port_budget clk_core $core_period 50 {tbl_*}
port_budget clk_core $core_period 45 {lst_*}
port_budget clk_core $core_period $reset_share {rst_core_n}
port_budget clk_core $core_period 40 {scan_en}
port_budget clk_core $core_period 40 $core_scan_ports

# ---------------------------------------------------------------- clk_ring interfaces
port_budget clk_ring $ring_period 35 {ring_*}
port_budget clk_ring $ring_period $reset_share {rst_ring_n}
port_budget clk_ring $ring_period 40 $ring_scan_ports

# ---------------------------------------------------------------- clock crossing
# clk_core and clk_ring are asynchronous. Only the ring toggles, the words
# that they qualify and the reset synchronizers cross, and each is read after
# a two-stage synchronizer. Bound them to one core period, and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# rst_ring_n spends its ring budget outside the block, which in function mode
# alone is over a core period. Its core-side synchronizer gets that budget
# plus one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_clocks clk_core] [expr {$ring_period * $reset_share / 100.0 + $core_period}]
