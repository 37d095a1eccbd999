# power of the top in one operating mode at one corner, each partition counted with its own run of
# the same mode and corner, on release 1.2's layouts or release 1.3's
include = ["signoff/sardana_duc_eco_common.toml", "signoff/$feeds.toml", "signoff/power/$scenario.toml", "build/power/$release-$scenario-$corner.partition.toml"]
design = "designs/sardana_duc_eco.json"
name = "$release-$scenario-$corner"

[vars]
release = "sardana_duc_eco"
layout = "build/eco"
partition_release = "duc_partition"
partition = "build/flow/duc_partition"
scenario = "workload"
feeds = "sardana_duc_feeds"
corner = "TT"

[files]
synth = "build/eco/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
corner = "$corner"

[[macro]]
name = "duc_partition"
lef = "$partition/views/duc_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/duc_partition_ss.lib", typical = "$partition/views/duc_partition_tt.lib", fast = "$partition/views/duc_partition_ff.lib" }
