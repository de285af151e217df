# Murter-RRM: limits of the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counts 3.5 mW with all macros active
[power]
macro_mw = { fakeram_256x64 = 3.5, fakeram7_128x64 = 3.5 }

# Functional clocks
[[timing.clock]]
name = ["clk_bb"]
modes = ["func"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Functional port budgets
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["m_rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Throughput of one SSB position
[[goal]]
figure = "bench_ssb_cycles"
max = 25920

[[goal]]
figure = "ssb_cycles_per_lane_width"
value = "bench_ssb_cycles / bench_ssb_lane_widths"
max = 8640

# Outline fixed at RTL freeze: 2:1 core at 52 % utilization, die 264.06 x 132.03 um
[[goal]]
figure = "die_area_um2"
max = 34900
