kind = "block"
kit = "asap7"
cells = 104000
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.3529
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.1764
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.29]
output_ns = [0.0, 1.29]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_segment_cycles"
max = 3544

[[goal]]
figure = "die_area_um2"
max = 28300
