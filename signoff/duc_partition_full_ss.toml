include = ["signoff/duc_partition_common.toml", "signoff/power/full_load_edge.toml"]

# release 1.5 judges release 1.3's partition at full load at the slow corner, where the
# specification sets every target: power and static drop at 0.63 V and 100 C
[files]
synth = "build/flow/duc_partition/synth.v"
def = "build/leak/duc_partition/final.def"
gds = "build/leak/duc_partition/final.gds"

[power]
corner = "SS"

# the layout is release 1.3's, whose slack may not fall
[[goal]]
figure = "setup_slack_ns"
min = 0.010776

[[goal]]
figure = "hold_slack_ns"
min = 0.008616
