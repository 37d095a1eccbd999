// written by the project for the reset crossing check, from reset_case.sv
module reset_case(clk, rst_n, core_reset, valid, ready);
  input clk;
  input rst_n;
  input core_reset;
  input valid;
  output ready;
  wire high;
  wire stage0_n;
  wire stage0;
  wire reset;
  wire reset_n;
  wire seen0_n;
  wire seen0;
  wire seen1_n;
  wire seen1;
  wire hold_next;
  wire hold_n;
  wire hold_seen0_n;
  wire hold_seen0;
  wire hold_seen1_n;
  wire valid_n;
  wire valid_q0_n;
  wire valid_q1_n;
  wire [1:0] enable;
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
  DFFHQNx1_ASAP7_75t_L \u_seen_sync.stage[0][0]$_DFF_P_  (
    .QN(seen0_n),
    .CLK(clk),
    .D(core_reset)
  );
  INVx1_ASAP7_75t_L inv_seen0 (
    .A(seen0_n),
    .Y(seen0)
  );
  DFFHQNx1_ASAP7_75t_L \u_seen_sync.stage[1][0]$_DFF_P_  (
    .QN(seen1_n),
    .CLK(clk),
    .D(seen0)
  );
  INVx1_ASAP7_75t_L inv_seen1 (
    .A(seen1_n),
    .Y(seen1)
  );
  OR2x2_ASAP7_75t_L hold_or (
    .A(reset),
    .B(seen1),
    .Y(hold_next)
  );
  DFFHQNx1_ASAP7_75t_L \hold$_DFF_P_  (
    .QN(hold_n),
    .CLK(clk),
    .D(hold_next)
  );
  DFFHQNx1_ASAP7_75t_L \u_hold_sync.stage[0][0]$_DFF_P_  (
    .QN(hold_seen0_n),
    .CLK(clk),
    .D(reset)
  );
  INVx1_ASAP7_75t_L inv_hold_seen0 (
    .A(hold_seen0_n),
    .Y(hold_seen0)
  );
  DFFHQNx1_ASAP7_75t_L \u_hold_sync.stage[1][0]$_DFF_P_  (
    .QN(hold_seen1_n),
    .CLK(clk),
    .D(hold_seen0)
  );
  DFFASRHQNx1_ASAP7_75t_L \valid_q$_DFF_P_  (
    .QN(valid_n),
    .CLK(clk),
    .D(valid),
    .RESETN(high),
    .SETN(1'b1)
  );
  DFFHQNx1_ASAP7_75t_L \valid_q0$_DFF_P_  (
    .QN(valid_q0_n),
    .CLK(clk),
    .D(valid_n)
  );
  DFFHQNx1_ASAP7_75t_L \valid_q1$_DFF_P_  (
    .QN(valid_q1_n),
    .CLK(clk),
    .D(valid_n)
  );
  AND2x2_ASAP7_75t_L ready_and0 (
    .A(valid),
    .B(reset_n),
    .Y(enable[0])
  );
  AND2x2_ASAP7_75t_L ready_and1 (
    .A(hold_n),
    .B(hold_seen1_n),
    .Y(enable[1])
  );
  AND2x2_ASAP7_75t_L ready_and2 (
    .A(enable[0]),
    .B(enable[1]),
    .Y(ready)
  );
endmodule
