# ============================================================================
# oxbow_plb_shift.sdc
# Scan-shift constraints, both clocks at 100 MHz
# ============================================================================

# ---------------------------------------------------------------- clocks
set core_period 10000.0
set ring_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# ---------------------------------------------------------------- mode
# Shift mode holds the scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] oxbow_plb_common.sdc]

# ---------------------------------------------------------------- clk_core ports
port_budget clk_core $core_period 40 {cmd_* sts_* tbl_* lst_* scan_en}
port_budget clk_core $core_period $reset_share {rst_core_n}
port_budget clk_core $core_period 40 $core_scan_ports

# ---------------------------------------------------------------- clk_ring ports
port_budget clk_ring $ring_period 40 {ring_*}
port_budget clk_ring $ring_period $reset_share {rst_ring_n}
port_budget clk_ring $ring_period 40 $ring_scan_ports
