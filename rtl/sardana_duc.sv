module sardana_duc
  import duc_pkg::*;
(
  // link 0
  input  logic [127:0] ing0_data,
  input  logic         ing0_valid,
  input  logic         ing_clk0,
  input  logic         ing_rst_n0,

  // link 1
  input  logic [127:0] ing1_data,
  input  logic         ing1_valid,
  input  logic         ing_clk1,
  input  logic         ing_rst_n1,

  // control
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         cfg_clk_out,
  input  logic         cfg_rst_n,

  // time base
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sysref,

  // DAC
  output logic [15:0]  dac_i,
  output logic [15:0]  dac_q,
  output logic         dac_ovr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // link 2
  input  logic [127:0] ing2_data,
  input  logic         ing2_valid,
  input  logic         ing_clk2,
  input  logic         ing_rst_n2,

  // link 3
  input  logic [127:0] ing3_data,
  input  logic         ing3_valid,
  input  logic         ing_clk3,
  input  logic         ing_rst_n3
);

endmodule
