include = ["signoff/sardana_duc_eco_common.toml", "signoff/sardana_duc_strip_feeds.toml", "signoff/power/full_load_edge.toml"]
design = "designs/sardana_duc_reset.json"

# release 1.6 is release 1.5's top with the core reset fixes wired from its spare groups
[files]
synth = "build/reset_eco/synth.v"
def = "build/reset_eco/sardana_duc/final.def"
gds = "build/reset_eco/sardana_duc/final.gds"

[frozen]
start = "build/strip/sardana_duc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.6 wires its fixes from the spare groups of release 1.1 and routes the 72 nets whose pins change on M2 to M4; nine of them had wires up to M5, M6 or M7, which go, so V4 to M7 lose those segments and gain none, while cells, fill, decap, clock tree, straps and pins stay as release 1.5 left them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the outputs of the used spares, the nets whose pins moved and the tie-low nets of the groups
[[goal]]
figure = "nets_rerouted"
max = 72
