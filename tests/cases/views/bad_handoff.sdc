# ============================================================================
# bad_handoff.sdc
# Bad hand-off SDC: sourced script and reference pin
# ============================================================================

create_clock -name clk_core -period 1142.8 [get_ports clk_core]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 457.12 [get_ports cmd_valid]
set_input_delay 0.0 -clock [get_clocks {clk_core}] -min -reference_pin [get_pins {u_intake.held_cmd[108]$_DFFE_PP_/CLK}] [get_ports {cmd_valid}]
