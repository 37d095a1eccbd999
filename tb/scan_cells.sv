// library clock gates, which the Liberty models leave out
`define DUC_ICG_MODEL(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`DUC_ICG_MODEL(ICGx1_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx2_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx3_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx4_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx5_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`DUC_ICG_MODEL(ICGx8DC_ASAP7_75t_L)

`undef DUC_ICG_MODEL
