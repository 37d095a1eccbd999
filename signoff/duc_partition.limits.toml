kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "ing_clk"
modes = ["func"]
period_ns = 8.13803
uncertainty_ns = [0.008, 0.24414]
