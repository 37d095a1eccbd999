module reset_case (
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic valid,
  output logic ready
);

  logic reset_n;
  logic core_reset_seen;
  logic hold;
  logic hold_seen;

  duc_reset_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (reset_n)
  );

  duc_sync #(.WIDTH (1), .STAGES (2)) u_seen_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  always_ff @(posedge clk) begin
    hold <= !reset_n || core_reset_seen;
  end

  duc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_hold_sync (
    .clk (clk),
    .d   (!reset_n),
    .q   (hold_seen)
  );

  assign ready = valid && reset_n && !hold && !hold_seen;

endmodule
