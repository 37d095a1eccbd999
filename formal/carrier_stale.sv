module duc_carrier (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    restart,
  input  logic [16:0]             clear,
  input  logic [31:0]             sample,
  input  logic                    sample_valid,
  input  logic [15:0]             gain,
  input  logic [31:0]             nco_freq,
  input  logic [31:0]             nco_phase,
  output logic [17:0]             out_i,
  output logic [17:0]             out_q
);

  // the same step count as the core_clk of the proof, which starts low
  logic core_phase = 1'b0;
  logic clk_last = 1'b0;
  logic full_clear_last;
  logic stale = 1'b1;

  always @($global_clock) begin
    core_phase <= !core_phase;
    clk_last <= clk;
    full_clear_last <= &clear && (reset || restart);
  end

  // A core_clk edge that the gate holds back marks the lane as one whose registers can differ
  // from those of a lane clocked in every cycle, and a gated edge with a full clear unmarks it.
  // core_clk rises in the steps in which core_phase is high.
  always @($global_clock) begin
    if (core_phase) begin
      if (clk && !clk_last) begin
        if (full_clear_last) begin
          stale <= 1'b0;
        end
      end else begin
        stale <= 1'b1;
      end
    end
  end

  // a partition sum of 0 shows that no marked lane is ever added
  assign out_i = 18'(stale);
  assign out_q = 18'(stale);

endmodule
