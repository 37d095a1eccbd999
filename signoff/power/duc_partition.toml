# power of the partition in one operating mode at one corner, on release 1.2's layout or release 1.3's
include = ["signoff/$release.toml", "signoff/power/$scenario.toml"]
name = "$release-$scenario-$corner"

[vars]
release = "duc_partition"
scenario = "workload"
corner = "TT"

[power]
corner = "$corner"
