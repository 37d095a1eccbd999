include = "signoff/duc_partition.limits.toml"
design = "designs/duc_partition.json"

# cfg_clk is core_clk divided by two in the top, so the two keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/duc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duc_partition_shift.sdc"]

# SRAMs of the top, which the bench instantiates around the partition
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

# port budgets of the partition, from the top's send and sum registers in the strip
[[timing.port]]
name = ["ing_valid", "ing_data*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["core_rst_n", "sample_tick", "gain*", "carrier_en*", "nco_sync*", "scan_in*", "cfg_rst_n", "cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*"]
input_ns = [-0.03, 0.1]

[[timing.port]]
name = ["sum_i*", "sum_q*", "cfg_rdata*"]
output_ns = [0.0, 0.15]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["ing_valid", "ing_data*"]
modes = ["shift"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The link is as wide as four carriers' words, and a partition of two reads the lower half only.
[[allow]]
what = "unread_input"
names = [
  "ing_data[64]", "ing_data[65]", "ing_data[66]", "ing_data[67]", "ing_data[68]", "ing_data[69]",
  "ing_data[70]", "ing_data[71]", "ing_data[72]", "ing_data[73]", "ing_data[74]", "ing_data[75]",
  "ing_data[76]", "ing_data[77]", "ing_data[78]", "ing_data[79]", "ing_data[80]", "ing_data[81]",
  "ing_data[82]", "ing_data[83]", "ing_data[84]", "ing_data[85]", "ing_data[86]", "ing_data[87]",
  "ing_data[88]", "ing_data[89]", "ing_data[90]", "ing_data[91]", "ing_data[92]", "ing_data[93]",
  "ing_data[94]", "ing_data[95]", "ing_data[96]", "ing_data[97]", "ing_data[98]", "ing_data[99]",
  "ing_data[100]", "ing_data[101]", "ing_data[102]", "ing_data[103]", "ing_data[104]",
  "ing_data[105]", "ing_data[106]", "ing_data[107]", "ing_data[108]", "ing_data[109]",
  "ing_data[110]", "ing_data[111]", "ing_data[112]", "ing_data[113]", "ing_data[114]",
  "ing_data[115]", "ing_data[116]", "ing_data[117]", "ing_data[118]", "ing_data[119]",
  "ing_data[120]", "ing_data[121]", "ing_data[122]", "ing_data[123]", "ing_data[124]",
  "ing_data[125]", "ing_data[126]", "ing_data[127]"
]
reason = "the link carries four carriers' sample pairs, and a partition of two carriers reads bits 63 to 0"

# ingest link crossings between ing_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.overflow_write", "g_lane[*].u_fifo.read_gray", "g_lane[*].u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, which change one bit a step, and the sticky overflow flag, each through a three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ing_rst_n"]
to = ["u_ingest_reset.u_write_reset.stage"]
reason = "the link reset is asserted at once and released through the write side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reset_shared", "u_ingest_reset.write_hold"]
reason = "each side's reset holds for many cycles and reaches the other side through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.memory"]
to = ["g_lane[*].u_fifo.sample"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it, so it is stable when sampled"
