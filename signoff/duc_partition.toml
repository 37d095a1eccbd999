include = "signoff/duc_partition_common.toml"

[files]
synth = "build/flow/duc_partition/synth.v"
def = "build/flow/duc_partition/final.def"
gds = "build/flow/duc_partition/final.gds"
