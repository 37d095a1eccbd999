module duc_clocks
  import duc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_rst_n,
  input  logic                  test_mode,
  output logic                  cfg_clk,

  // core_clk reset copies
  output logic                  core_rst_n_regs,
  output logic                  core_rst_n_queue,
  output logic                  core_rst_n_scheduler,
  output logic [PARTITIONS-1:0] core_rst_n_ramp,
  output logic                  core_rst_n_overrange,
  output logic                  core_rst_n_capture,
  output logic [PARTITIONS-1:0] core_rst_n_part,

  // cfg_clk reset copies
  output logic                  cfg_rst_n_sync,
  output logic                  cfg_rst_n_regs,
  output logic                  cfg_rst_n_queue,
  output logic                  cfg_rst_n_scheduler,
  output logic [PARTITIONS-1:0] cfg_rst_n_part
);

  logic core_sync_n;
  logic core_tree_n;
  logic phase;
  logic divider;
  logic cfg_sync_n;
  logic cfg_tree_n;

  // core reset release
  duc_reset_sync #(
    .STAGES (3)
  ) u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_n)
  );

  // The divider's output is a clock net that feeds the mux alone, so its next
  // state comes from a twin register. Both stop during the core reset.
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      phase <= 1'b0;
      divider <= 1'b0;
    end else begin
      phase <= !phase;
      divider <= !phase;
    end
  end

  duc_clock_mux u_cfg_mux (
    .clk_func    (divider),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clk)
  );

  // core reset tree
  always_ff @(posedge core_clk) begin
    core_tree_n <= core_sync_n;
    core_rst_n_regs <= core_tree_n;
    core_rst_n_queue <= core_tree_n;
    core_rst_n_scheduler <= core_tree_n;
    core_rst_n_ramp <= {PARTITIONS{core_tree_n}};
    core_rst_n_overrange <= core_tree_n;
    core_rst_n_capture <= core_tree_n;
    core_rst_n_part <= {PARTITIONS{core_tree_n}};
  end

  // configuration reset release
  duc_reset_sync #(
    .STAGES (3)
  ) u_cfg_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_sync_n)
  );

  assign cfg_rst_n_sync = cfg_sync_n;

  // configuration reset tree
  always_ff @(posedge cfg_clk) begin
    cfg_tree_n <= cfg_sync_n;
    cfg_rst_n_regs <= cfg_tree_n;
    cfg_rst_n_queue <= cfg_tree_n;
    cfg_rst_n_scheduler <= cfg_tree_n;
    cfg_rst_n_part <= {PARTITIONS{cfg_tree_n}};
  end

endmodule
