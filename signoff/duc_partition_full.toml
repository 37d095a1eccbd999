include = ["signoff/duc_partition_common.toml", "signoff/power/full_load_edge.toml"]

# release 1.4 judges release 1.3's partition at full load: power and static drop come from the
# full-load scenario with every carrier near a band edge, its steady window at the typical corner
[files]
synth = "build/flow/duc_partition/synth.v"
def = "build/leak/duc_partition/final.def"
gds = "build/leak/duc_partition/final.gds"

# The layout is release 1.3's, so there is no start to freeze against; slack may not fall below
# release 1.3's
[[goal]]
figure = "setup_slack_ns"
min = 0.010776

[[goal]]
figure = "hold_slack_ns"
min = 0.008616
