# ============================================================================
# oxbow_plb_func.sdc
# Function-mode constraints of the page-list builder
# ============================================================================

# ---------------------------------------------------------------- clocks
set core_period 1142.8
set ring_period 8000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# ---------------------------------------------------------------- mode
# Scan shift is off in function mode. The layout flow may set ::scan_en_free
# to leave the enable free, so that shift paths also get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] oxbow_plb_common.sdc]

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
