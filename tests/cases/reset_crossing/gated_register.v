// written by the project for the reset crossing check: a functional register fed through a gate
module reset_case(clk, rst_n, valid, hold, count);
  input clk;
  input rst_n;
  input valid;
  output hold;
  output count;
  wire high;
  wire stage0_n;
  wire stage0;
  wire reset;
  wire reset_n;
  wire hold_n;
  wire count_n;
  wire count_next;
  wire count_enable;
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
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.stage[1]$_DFF_PN0_  (
    .QN(reset),
    .CLK(clk),
    .D(stage0),
    .RESETN(rst_n),
    .SETN(high)
  );
  INVx1_ASAP7_75t_L inv_reset (
    .A(reset),
    .Y(reset_n)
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
  AND2x2_ASAP7_75t_L count_and (
    .A(valid),
    .B(reset_n),
    .Y(count_enable)
  );
  XOR2x2_ASAP7_75t_L count_xor (
    .A(count_enable),
    .B(count),
    .Y(count_next)
  );
  DFFHQNx1_ASAP7_75t_L \count$_DFF_P_  (
    .QN(count_n),
    .CLK(clk),
    .D(count_next)
  );
  INVx1_ASAP7_75t_L inv_count (
    .A(count_n),
    .Y(count)
  );
endmodule
