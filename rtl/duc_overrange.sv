module duc_overrange
  import duc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [DAC_WIDTH-1:0] dac_i,
  input  logic [DAC_WIDTH-1:0] dac_q,
  input  logic [9:0]           time_low,
  input  logic                 peak_enable,
  input  logic                 power_enable,
  input  logic [3:0]           window_exponent,
  input  logic [31:0]          peak_threshold,
  input  logic [31:0]          power_threshold,
  output logic                 dac_ovr,
  output logic                 peak_event,
  output logic                 power_event
);

  localparam int POWER_WIDTH = 32;
  localparam int WINDOW_MAX = 10;
  localparam int WINDOW_MIN = 4;
  localparam int ENERGY_WIDTH = POWER_WIDTH + WINDOW_MAX;
  localparam int LOW_WIDTH = ENERGY_WIDTH / 2;
  localparam int HIGH_WIDTH = ENERGY_WIDTH - LOW_WIDTH;

  logic                    peak_enable_core;
  logic                    power_enable_core;
  logic [POWER_WIDTH-1:0]  peak_threshold_core;
  logic [ENERGY_WIDTH-1:0] energy_threshold;
  logic [WINDOW_MAX-1:0]   window_mask;
  logic [WINDOW_MAX-1:0]   window_mask_next;
  logic [3:0]              exponent;
  logic                    window_changed;

  logic signed [23:0]      i_low_product;
  logic signed [23:0]      i_high_product;
  logic signed [23:0]      q_low_product;
  logic signed [23:0]      q_high_product;
  logic [WINDOW_MAX-1:0]   time_current;
  logic [WINDOW_MAX-1:0]   time_previous;

  logic [POWER_WIDTH-1:0]  power;
  logic                    window_start;
  logic                    window_last;
  logic                    window_broken;

  logic                    window_continues;
  logic [LOW_WIDTH:0]      energy_low;
  logic [POWER_WIDTH-1:LOW_WIDTH] power_high;
  logic                    start_delayed;
  logic                    window_valid;
  logic                    energy_complete;
  logic                    peak_hit;

  logic [HIGH_WIDTH-1:0]   energy_high;
  logic                    low_reached;
  logic [HIGH_WIDTH-1:0]   threshold_high;
  logic                    energy_reached;
  logic                    complete_delayed;
  logic                    peak_delayed;
  logic                    power_hit;

  // configuration into core_clk
  always_comb begin
    exponent = window_exponent;
    if (window_exponent < 4'(WINDOW_MIN)) begin
      exponent = 4'(WINDOW_MIN);
    end
    if (window_exponent > 4'(WINDOW_MAX)) begin
      exponent = 4'(WINDOW_MAX);
    end
    window_mask_next = ~(WINDOW_MAX'('1) << exponent);
  end

  always_ff @(posedge core_clk) begin
    peak_enable_core <= peak_enable;
    power_enable_core <= power_enable;
    peak_threshold_core <= peak_threshold;
    energy_threshold <= ENERGY_WIDTH'(power_threshold) << exponent;
    window_mask <= window_mask_next;
    window_changed <= window_mask_next != window_mask;
  end

  // squares as partial products
  always_ff @(posedge core_clk) begin
    i_low_product <= signed'(dac_i) * signed'({1'b0, dac_i[7:0]});
    i_high_product <= signed'(dac_i) * signed'(dac_i[15:8]);
    q_low_product <= signed'(dac_q) * signed'({1'b0, dac_q[7:0]});
    q_high_product <= signed'(dac_q) * signed'(dac_q[15:8]);
    time_current <= time_low;
    time_previous <= time_current;
  end

  // sample power and window position
  always_ff @(posedge core_clk) begin
    power <= (POWER_WIDTH'(i_high_product) << 8) + POWER_WIDTH'(i_low_product) + (POWER_WIDTH'(q_high_product) << 8) + POWER_WIDTH'(q_low_product);
    window_start <= (time_current & window_mask) == '0;
    window_last <= (time_current | ~window_mask) == '1;
    window_broken <= (time_current != time_previous + 1'b1) || window_changed;
  end

  // low half of the window energy, peak compare
  // A counter load or an exponent change breaks the window in progress, which then gives no detection.
  assign window_continues = window_start || (window_valid && !window_broken);

  always_ff @(posedge core_clk) begin
    if (window_start) begin
      energy_low <= (LOW_WIDTH+1)'(power[LOW_WIDTH-1:0]);
    end else begin
      energy_low <= (LOW_WIDTH+1)'(energy_low[LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(power[LOW_WIDTH-1:0]);
    end
    power_high <= power[POWER_WIDTH-1:LOW_WIDTH];
    start_delayed <= window_start;
    energy_complete <= window_last && window_continues;
    peak_hit <= peak_enable_core && (power >= peak_threshold_core);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= window_continues;
    end
  end

  // high half with the low half's carry
  // The low half is compared a cycle ahead, so that the flag waits only for the high half's compare.
  always_ff @(posedge core_clk) begin
    if (start_delayed) begin
      energy_high <= HIGH_WIDTH'(power_high);
    end else begin
      energy_high <= energy_high + HIGH_WIDTH'(power_high) + HIGH_WIDTH'(energy_low[LOW_WIDTH]);
    end
    low_reached <= energy_low[LOW_WIDTH-1:0] >= energy_threshold[LOW_WIDTH-1:0];
    complete_delayed <= energy_complete;
    peak_delayed <= peak_hit;
  end

  // power compare
  assign threshold_high = energy_threshold[ENERGY_WIDTH-1:LOW_WIDTH];
  assign energy_reached = energy_high > threshold_high || (energy_high == threshold_high && low_reached);
  assign power_hit = power_enable_core && complete_delayed && energy_reached;

  // flag and status pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dac_ovr <= 1'b0;
      peak_event <= 1'b0;
      power_event <= 1'b0;
    end else begin
      dac_ovr <= peak_delayed || power_hit;
      peak_event <= peak_delayed;
      power_event <= power_hit;
    end
  end

endmodule
