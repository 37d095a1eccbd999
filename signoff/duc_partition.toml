include = "signoff/duc_partition.limits.toml"
design = "designs/duc_partition.json"

# cfg_clk is core_clk divided by two in the top, so the two keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/duc_partition/synth.v"
def = "build/flow/duc_partition/final.def"
gds = "build/flow/duc_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/duc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duc_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; functional mode holds scan_en and test_mode at 0"
