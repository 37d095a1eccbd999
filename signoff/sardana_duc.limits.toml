kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.67817
uncertainty_ns = [0.008, 0.020344]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.35634
uncertainty_ns = [0.008, 0.040689]

[[timing.clock]]
name = "ing_clk*"
modes = ["func"]
period_ns = 8.13803
uncertainty_ns = [0.008, 0.24414]

[[timing.port]]
name = ["ing0_*", "ing1_*", "ing2_*", "ing3_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "sysref"
modes = ["func"]
input_ns = [0.0, 0.40817]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.40817]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 1.0
