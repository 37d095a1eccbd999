module partition_mask (
  input  logic         core_rst_n_next,
  input  logic         sample_tick_next,
  input  logic [31:0]  gain_next,
  input  logic [1:0]   carrier_en_next,
  input  logic [1:0]   nco_sync_next
);

  // core_clk toggles in every step, so it rises in the odd steps
  logic core_clk = 1'b0;
  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  // partition inputs change on core_clk, as the top's send registers do
  logic        core_rst_n;
  logic        sample_tick;
  logic [31:0] gain;
  logic [1:0]  carrier_en;
  logic [1:0]  nco_sync;

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_n_next;
    sample_tick <= sample_tick_next;
    gain <= gain_next;
    carrier_en <= carrier_en_next;
    nco_sync <= nco_sync_next;
  end

  logic [19:0] sum_i;
  logic [19:0] sum_q;

  duc_partition u_part (
    .ing_clk     (1'b0),
    .ing_rst_n   (1'b0),
    .ing_valid   (1'b0),
    .ing_data    (128'd0),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sample_tick (sample_tick),
    .gain        (gain),
    .carrier_en  (carrier_en),
    .nco_sync    (nco_sync),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .cfg_clk     (1'b0),
    .cfg_rst_n   (1'b0),
    .cfg_sel     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // The ramp player enables a carrier only in the cycle in which it sends the restart.
  always @($global_clock) begin
    assume ((carrier_en_next & ~carrier_en & ~nco_sync_next) == '0);
  end

  // a core reset of four cycles first, then any inputs; the sums are judged once the reset
  // has passed the partition's reset pipeline and its two sum registers
  localparam int RESET_STEPS = 8;
  localparam int JUDGED_FROM = 20;
  logic [4:0] steps = '0;
  always @($global_clock) begin
    if (steps < JUDGED_FROM) begin
      steps <= steps + 1'b1;
    end
  end

  always @($global_clock) begin
    if (steps < RESET_STEPS) begin
      assume (!core_rst_n_next);
    end
    if (steps >= JUDGED_FROM) begin
      assert (sum_i == '0 && sum_q == '0);
    end
  end

endmodule
