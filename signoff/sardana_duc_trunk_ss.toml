include = ["signoff/sardana_duc_trunk_common.toml"]

# release 1.7's top at full load at the slow corner, each partition counted with its own run there
[power]
corner = "SS"

[[macro]]
name = "duc_partition"
lef = "build/leak/duc_partition/views/duc_partition.lef"
gds = "build/leak/duc_partition/final.gds"
lib = { slow = "build/leak/duc_partition/views/duc_partition_ss.lib", typical = "build/leak/duc_partition/views/duc_partition_tt.lib", fast = "build/leak/duc_partition/views/duc_partition_ff.lib" }
report = "build/signoff/duc_partition_full_ss/report.json"
