include = "signoff/sardana_duc.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/sardana_duc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sardana_duc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; functional mode holds scan_en and test_mode at 0"

# scan ports face the DAC's neighbour in func; in shift the tester takes a fifth of the period each way
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.40817]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.40817]

[[timing.port]]
name = ["ing0_*", "ing1_*", "ing2_*", "ing3_*", "sysref", "scan_in*", "s_axi_*", "dac_*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Registers are 32-bit words, so an address's two lowest bits select nothing.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite accesses are whole 32-bit words; address bits 1 and 0 select no byte"

# block resets, each asserted at once and released through its synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocks.u_core_sync.stage"]
reason = "the core reset is asserted asynchronously and released through a three-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clocks.u_cfg_sync.stage"]
reason = "the configuration reset is asserted asynchronously and released through a three-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "other"
from = ["ing_rst_n*"]
to = ["u_part*.ing_rst_n"]
reason = "each link reset goes straight to its partition's pin, where the partition's own reset synchronizer on the ingest clock takes it; the partition's sign-off checks that synchronizer"
