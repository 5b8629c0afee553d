# Oxbow-PLB sign-off limits, from the block implementation specification
kind = "block"
kit = "asap7"

# Planned size: about 48,000 placed instances; this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_128x64 = 1.5 }

# Clocks: function mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.035]

# Clocks: scan shift at 100 MHz on both
[[timing.clock]]
name = ["clk_core", "clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets: function mode, share of the period of each port's clock
[[timing.port]]
name = ["cmd_*", "sts_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["tbl_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["lst_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Other ports in function mode (clocks, resets, scan)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained workload: one leaf beat and one read beat a cycle, both at once
[[goal]]
figure = "bench_leaf_beats_per_kcycle"
min = 900

[[goal]]
figure = "bench_read_beats_per_kcycle"
min = 900

# Unmerged SGL: one leaf beat every two cycles
[[goal]]
figure = "bench_sgl_leaf_beats_per_kcycle"
min = 450

# Inbound reads: first data within five cycles of the accepted address
[[goal]]
figure = "bench_max_read_first_data_cycles"
max = 5

# Outline fixed at RTL freeze: 263.088 x 187.920 um die, 1.4:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 49440
