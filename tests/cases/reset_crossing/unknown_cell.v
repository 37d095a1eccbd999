// written by the project for the reset crossing check: a cell that the kit does not have
module reset_case(clk, rst_n, hold);
  input clk;
  input rst_n;
  output hold;
  wire high;
  wire stage0_n;
  wire stage0;
  wire reset;
  wire hold_n;
  TIEHIx1_ASAP7_75t_L tie_high (
    .H(high)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.stage[0]$_DFF_PN0_  (
    .QN(stage0_n),
    .CLK(clk),
    .D(high),
    .RESETN(rst_n),
    .SETN(high)
  );
  INVx1_ASAP7_75t_L inv_stage0 (
    .A(stage0_n),
    .Y(stage0)
  );
  DFFASRHQNx2_ASAP7_75t_L \u_reset_sync.stage[1]$_DFF_PN0_  (
    .QN(reset),
    .CLK(clk),
    .D(stage0),
    .RESETN(rst_n),
    .SETN(high)
  );
  DFFHQNx1_ASAP7_75t_L \hold$_DFF_P_  (
    .QN(hold_n),
    .CLK(clk),
    .D(reset)
  );
  INVx1_ASAP7_75t_L inv_hold (
    .A(hold_n),
    .Y(hold)
  );
endmodule
