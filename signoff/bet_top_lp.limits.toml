kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = ["rpt_valid*", "rpt_data*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["rpt_ready*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["dump_tvalid", "dump_tdata*", "dump_tlast"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dump_tready"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_partition_burst_rate"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 116596

[[goal]]
figure = "power_mw"
max = 270
