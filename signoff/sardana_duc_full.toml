include = ["signoff/sardana_duc_eco_common.toml", "signoff/sardana_duc_grid_feeds.toml", "signoff/power/full_load_edge.toml"]
design = "designs/sardana_duc_eco.json"

# release 1.4 is release 1.3's top with M7 straps and vias over the partitions and decap in place
# of filler, judged at full load with each partition counted by the power of its own full-load run
# and the chip's feed points on every M7 strap
[files]
synth = "build/eco/synth.v"
def = "build/grid/sardana_duc/final.def"
gds = "build/grid/sardana_duc/final.gds"

# The new straps are supply pins, so pin shapes change, and the new vias reach down to M6.
[frozen]
start = "build/leak/sardana_duc/final.def"
keep = ["ports", "logic", "placement", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "V7", "M8", "V8", "M9", "V9"]
reason = "the grid stage adds M7 straps and M6 to M7 vias over the partitions and puts decap in place of filler; every other cell keeps its place and every signal wire stays as release 1.3 routed it"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
max = 0

# the two supply nets, VDD and VSS, whose straps and vias the stage adds; every signal net keeps
# its wires (make grid-wires)
[[goal]]
figure = "nets_rerouted"
max = 2

# Release 1.3's worst slack, +7.7 and +12.7 ps. Any supply shape that the stage adds moves sign-off's
# extraction of two core_clk trunk nets by about 0.001 fF, and the worst path from +7.725 to
# +7.723 ps, with or without the decap and with the straps starting 1.5 or 10 um up.
[[goal]]
figure = "setup_slack_ns"
min = 0.0077

[[goal]]
figure = "hold_slack_ns"
min = 0.012748

[[macro]]
name = "duc_partition"
lef = "build/leak/duc_partition/views/duc_partition.lef"
gds = "build/leak/duc_partition/final.gds"
lib = { slow = "build/leak/duc_partition/views/duc_partition_ss.lib", typical = "build/leak/duc_partition/views/duc_partition_tt.lib", fast = "build/leak/duc_partition/views/duc_partition_ff.lib" }
report = "build/signoff/duc_partition_full/report.json"
