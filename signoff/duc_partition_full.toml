include = ["signoff/duc_partition_common.toml", "signoff/power/full_load.toml"]

# release 1.4 judges release 1.3's partition at full load: power and static drop come from the
# full-load scenario's steady window at the typical corner
[files]
synth = "build/flow/duc_partition/synth.v"
def = "build/leak/duc_partition/final.def"
gds = "build/leak/duc_partition/final.gds"

[frozen]
start = "build/leak/duc_partition/final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the layout is release 1.3's, unchanged"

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

# release 1.3's worst slack
[[goal]]
figure = "setup_slack_ns"
min = 0.0108

[[goal]]
figure = "hold_slack_ns"
min = 0.0086
