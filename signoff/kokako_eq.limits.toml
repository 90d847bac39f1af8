kind = "block"
kit = "asap7"
cells = 184000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mac_burst_window"
modes = ["func"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

[[goal]]
figure = "bench_sample_latency_cycles"
max = 272

[[goal]]
figure = "bench_seed_latency_cycles"
max = 240

[[goal]]
figure = "bench_update_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
min = 169192
max = 169195
