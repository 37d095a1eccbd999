module carrier_clear (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic [16:0] clear,
  input  logic [31:0] sample,
  input  logic        sample_valid,
  input  logic [15:0] gain,
  input  logic [31:0] nco_freq,
  input  logic [31:0] nco_phase
);

  logic trigger;

  // two copies of the carrier, each register an output, from independent start states
  carrier_miter u_miter (
    .in_clk          (clk),
    .in_reset        (reset),
    .in_restart      (restart),
    .in_clear        (clear),
    .in_sample       (sample),
    .in_sample_valid (sample_valid),
    .in_gain         (gain),
    .in_nco_freq     (nco_freq),
    .in_nco_phase    (nco_phase),
    .trigger         (trigger)
  );

  // The partition drives every clear copy from reset_lane or sync_input, so a full clear
  // comes with reset or restart.
  logic started = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (&clear && (reset || restart));
    end else begin
      assert (!trigger);
    end
  end

endmodule
