kind = "block"
kit = "asap7"
cells = 33000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 2.482
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power.macro_mw]
fakeregfile_64x64 = 2.5
rx_phy = 35.0

[[goal]]
figure = "bench_drain_records_per_kcycle"
min = 1000
