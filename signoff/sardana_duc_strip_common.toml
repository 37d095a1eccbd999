include = ["signoff/sardana_duc_eco_common.toml", "signoff/sardana_duc_strip_feeds.toml", "signoff/power/full_load_edge.toml"]
design = "designs/sardana_duc_eco.json"

# release 1.5 is release 1.4's top with M7 straps and their vias over the queue SRAM, fed by the
# chip's first feed row where they cross it
[files]
synth = "build/eco/synth.v"
def = "build/strip/sardana_duc/final.def"
gds = "build/strip/sardana_duc/final.gds"

# The straps are supply pins, and their vias reach down to M6.
[frozen]
start = "build/grid/sardana_duc/final.def"
keep = ["ports", "logic", "placement", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "V7", "M8", "V8", "M9", "V9"]
reason = "the strip stage adds M7 straps over the queue SRAM and M6 to M7 vias on the strip's M6 straps; every cell keeps its place and every signal wire stays as release 1.3 routed it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# VDD and VSS only; every signal net keeps its wires (make strip-wires)
[[goal]]
figure = "nets_rerouted"
max = 2

# release 1.4's worst slack, +7.723 and +12.748 ps, held to 0.1 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.007623

[[goal]]
figure = "hold_slack_ns"
min = 0.012648
