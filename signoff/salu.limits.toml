kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_256x32 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.7407

[[timing.clock]]
name = ["aclk"]
modes = ["func", "capture", "bist"]
period_ns = 1.4814

[[timing.clock]]
name = ["clk", "aclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["tck"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["lane_*"]
load_ff = 4.0

[[timing.port]]
name = ["lane_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]

[[timing.port]]
name = ["sched_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["tap_*", "scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_issue_rate"
min = 1.0

# Outline fixed at RTL freeze: 3:1 at 58% utilization of the frozen netlist's cells and SRAMs
[[goal]]
figure = "die_area_um2"
max = 71806.0
