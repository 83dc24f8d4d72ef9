kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "search*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "write*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_results_per_cycle"
min = 3.9

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 213000
