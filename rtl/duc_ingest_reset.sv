module duc_ingest_reset (
  input  logic write_clk,
  input  logic ing_rst_n,
  input  logic core_clk,
  input  logic core_reset,
  output logic write_hold,
  output logic read_hold
);

  logic write_reset_n;
  logic core_reset_seen;
  logic write_hold_seen;

  // write side: own reset, or the core side in reset
  duc_reset_sync u_write_reset (
    .clk       (write_clk),
    .rst_in_n  (ing_rst_n),
    .rst_out_n (write_reset_n)
  );

  duc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_core_reset_seen (
    .clk (write_clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  always_ff @(posedge write_clk) begin
    write_hold <= !write_reset_n || core_reset_seen;
  end

  // read side: own reset, or the write side held
  duc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_write_hold_seen (
    .clk (core_clk),
    .d   (write_hold),
    .q   (write_hold_seen)
  );

  always_ff @(posedge core_clk) begin
    read_hold <= core_reset || write_hold_seen;
  end

endmodule
