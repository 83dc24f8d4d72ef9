kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[timing]
max_delay_ns = 0.833

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram7_128x64 = 1.65

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 29400
