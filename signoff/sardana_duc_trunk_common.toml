include = ["signoff/sardana_duc_eco_common.toml", "signoff/sardana_duc_strip_feeds.toml", "signoff/power/full_load_edge.toml"]
design = "designs/sardana_duc_reset.json"

# release 1.7 is release 1.6's top with the west core_clk feed laid again, RTL and netlist unchanged
[files]
synth = "build/reset_eco/synth.v"
def = "build/trunk_eco/sardana_duc/final.def"
gds = "build/trunk_eco/sardana_duc/final.gds"

[frozen]
start = "build/reset_eco/sardana_duc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.7 lays the west core_clk feed again as one M6 run and one M7 run on the tracks of its pin stubs, routes the 12 nets in its way on M2 to M7 and swaps three cells to a faster flavour in place, while every cell's place, fill, decap, the clock tree's cells and sinks, straps and pins stay as release 1.6 left them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# three flavour swaps on the paths that the rerouted nets slowed
[[goal]]
figure = "cells_resized"
max = 3

# the west core_clk feed and the nets that had wires on its new tracks or beside them
[[goal]]
figure = "nets_rerouted"
max = 13
