include = ["signoff/sardana_duc_eco_common.toml", "signoff/sardana_duc_feeds.toml"]
design = "designs/sardana_duc_eco.json"

[files]
synth = "build/eco/synth.v"
def = "build/leak/sardana_duc/final.def"
gds = "build/leak/sardana_duc/final.gds"

# release 1.3 changes only the threshold voltage of cells with slack to spare
[frozen]
start = "build/eco/final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a flavour swap keeps each cell's outline and pin shapes, so every cell keeps its place and every wire stays as release 1.2 routed it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"

# release 1.2's worst slack, and its power at the typical corner within 1%
[[goal]]
figure = "setup_slack_ns"
min = 0.0076

[[goal]]
figure = "hold_slack_ns"
min = 0.0127

[[goal]]
figure = "power_mw"
max = 147.15

[[macro]]
name = "duc_partition"
lef = "build/leak/duc_partition/views/duc_partition.lef"
gds = "build/leak/duc_partition/final.gds"
lib = { slow = "build/leak/duc_partition/views/duc_partition_ss.lib", typical = "build/leak/duc_partition/views/duc_partition_tt.lib", fast = "build/leak/duc_partition/views/duc_partition_ff.lib" }
report = "build/signoff/duc_partition_leak/report.json"
