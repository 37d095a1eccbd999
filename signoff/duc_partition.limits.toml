kind = "block"
kit = "asap7"
# a ceiling, twice the planned 70,000 cells of a partition: the size check then bars 210,000
cells = 140000

# the partition's share of the block's 3% static drop per rail; the top takes 2.0%
[limits]
ir_drop_pct = 1.0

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
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020345]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.040690]

[[timing.clock]]
name = "ing_clk"
modes = ["func"]
period_ns = 8.138021
uncertainty_ns = [0.008, 0.244141]
