module duc_partition
  import duc_pkg::*;
(
  // ingest link
  input  logic                      ing_clk,
  input  logic                      ing_rst_n,
  input  logic                      ing_valid,
  input  logic [127:0]              ing_data,

  // core side
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      sample_tick,
  input  logic [CARRIERS*GAIN_WIDTH-1:0] gain,
  input  logic [CARRIERS-1:0]       carrier_en,
  input  logic [CARRIERS-1:0]       nco_sync,
  output logic [PSUM_WIDTH-1:0]     sum_i,
  output logic [PSUM_WIDTH-1:0]     sum_q,

  // configuration bus
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,
  input  logic                      cfg_sel,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_wdata,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata,

  // test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

endmodule
