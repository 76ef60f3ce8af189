kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[goal]]
figure = "bench_partition_burst_rate"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 12141

[[goal]]
figure = "power_mw"
max = 32
