kind = "block"
kit = "asap7"
# a ceiling, twice the planned 35,000 cells of the top: the size check then bars 105,000
cells = 70000

# The block's static drop of 3% per rail is shared out between the levels, since their drops
# add: 2.0% for the top, whose grid feeds the partitions' M6 straps and holds the seven SRAMs,
# and 1.0% for the partition (0.15% measured on the routed partition).
[limits]
ir_drop_pct = 2.0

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
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020345]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.040690]

[[timing.clock]]
name = "ing_clk*"
modes = ["func"]
period_ns = 8.138021
uncertainty_ns = [0.008, 0.244141]

[[timing.port]]
name = ["ing0_*", "ing1_*", "ing2_*", "ing3_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "sysref"
modes = ["func"]
input_ns = [0.0, 0.408168]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.408168]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.676336]
output_ns = [0.0, 0.676336]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 1.0

# The outline at the partitions' 68% utilization: the routed partition's 11,240 um2 of cells
# over 0.675 to 0.685 gives a core of about 16,500 um2, so a partition of about 103.3 x 166 um and a
# 2:1 block of about 453 x 226 um. The bound allows one row and one track step of rounding.
[[goal]]
figure = "die_area_um2"
max = 102950
