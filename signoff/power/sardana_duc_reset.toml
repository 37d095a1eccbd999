# power of the top of release 1.6 or 1.7 (the layout named below) in one operating mode at one corner, each partition counted with its own
# run of the same mode and corner (release 1.3's partition)
include = ["signoff/sardana_duc_eco_common.toml", "signoff/$feeds.toml", "signoff/power/$scenario.toml", "build/power/$release-$scenario-$corner.partition.toml"]
design = "designs/sardana_duc_reset.json"
name = "$release-$scenario-$corner"

[vars]
release = "sardana_duc_reset"
layout = "build/reset_eco/sardana_duc"
partition_release = "duc_partition_leak"
partition = "build/leak/duc_partition"
scenario = "workload"
feeds = "sardana_duc_strip_feeds"
corner = "TT"

[files]
synth = "build/reset_eco/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
corner = "$corner"

[[macro]]
name = "duc_partition"
lef = "$partition/views/duc_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/duc_partition_ss.lib", typical = "$partition/views/duc_partition_tt.lib", fast = "$partition/views/duc_partition_ff.lib" }
