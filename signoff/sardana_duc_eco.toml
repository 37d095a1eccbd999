include = ["signoff/sardana_duc_eco_common.toml", "signoff/sardana_duc_feeds.toml"]
design = "designs/sardana_duc_eco.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# release 1.2 is a metal-only change of release 1.1's routed top
[frozen]
start = "build/flow/sardana_duc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 wires its fixes from the spare groups of release 1.1 on M1 to M4, so cells, fill, clock tree and pins stay as release 1.1 placed them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 19

[[macro]]
name = "duc_partition"
lef = "build/flow/duc_partition/views/duc_partition.lef"
gds = "build/flow/duc_partition/final.gds"
lib = { slow = "build/flow/duc_partition/views/duc_partition_ss.lib", typical = "build/flow/duc_partition/views/duc_partition_tt.lib", fast = "build/flow/duc_partition/views/duc_partition_ff.lib" }
