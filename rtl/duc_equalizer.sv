module duc_equalizer
  import duc_pkg::*;
  import duc_coef_pkg::*;
(
  input  logic                                core_clk,
  input  logic [EQ_SETS*EQ_TAPS*EQ_WIDTH-1:0] coef,
  input  logic [1:0]                          zone,
  input  logic [SUM_WIDTH-1:0]                sum_i,
  input  logic [SUM_WIDTH-1:0]                sum_q,
  output logic [DAC_WIDTH-1:0]                dac_i,
  output logic [DAC_WIDTH-1:0]                dac_q
);

  localparam int SIDE = EQ_IMAG_TAPS;
  localparam int PRE_WIDTH = SUM_WIDTH + 1;
  localparam int PRODUCTS = EQ_REAL_TAPS + EQ_IMAG_TAPS;
  localparam int GROUPS = (PRODUCTS + 1) / 2;
  localparam int PART_WIDTH = PRE_WIDTH + 8;
  localparam int PRODUCT_WIDTH = PRE_WIDTH + EQ_WIDTH;
  localparam int GROUP_WIDTH = PRODUCT_WIDTH + 1;
  localparam int ACC_WIDTH = PRODUCT_WIDTH + 3;
  localparam int ROUNDED_WIDTH = ACC_WIDTH - EQ_SHIFT;

  logic signed [EQ_WIDTH-1:0]      tap [EQ_TAPS];
  logic signed [SUM_WIDTH-1:0]     history_i [1:EQ_TAPS-1];
  logic signed [SUM_WIDTH-1:0]     history_q [1:EQ_TAPS-1];
  logic signed [SUM_WIDTH-1:0]     delayed_i [EQ_TAPS];
  logic signed [SUM_WIDTH-1:0]     delayed_q [EQ_TAPS];

  logic signed [PRE_WIDTH-1:0]     operand_i [PRODUCTS];
  logic signed [PRE_WIDTH-1:0]     operand_q [PRODUCTS];

  logic signed [PART_WIDTH-1:0]    low_i [PRODUCTS];
  logic signed [PART_WIDTH-1:0]    high_i [PRODUCTS];
  logic signed [PART_WIDTH-1:0]    low_q [PRODUCTS];
  logic signed [PART_WIDTH-1:0]    high_q [PRODUCTS];

  logic signed [GROUP_WIDTH-1:0]   product_i [PRODUCTS];
  logic signed [GROUP_WIDTH-1:0]   product_q [PRODUCTS];
  logic signed [GROUP_WIDTH-1:0]   group_i [GROUPS];
  logic signed [GROUP_WIDTH-1:0]   group_q [GROUPS];
  logic signed [ACC_WIDTH-1:0]     total_i;
  logic signed [ACC_WIDTH-1:0]     total_q;
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;

  // taps of the selected set
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < EQ_TAPS; k++) begin
      tap[k] <= coef[(zone * EQ_TAPS + k) * EQ_WIDTH +: EQ_WIDTH];
    end
  end

  // delay line
  always_ff @(posedge core_clk) begin
    history_i[1] <= sum_i;
    history_q[1] <= sum_q;
    for (int n = 2; n < EQ_TAPS; n++) begin
      history_i[n] <= history_i[n-1];
      history_q[n] <= history_q[n-1];
    end
  end

  always_comb begin
    delayed_i[0] = sum_i;
    delayed_q[0] = sum_q;
    for (int n = 1; n < EQ_TAPS; n++) begin
      delayed_i[n] = history_i[n];
      delayed_q[n] = history_q[n];
    end
  end

  // pre-adders of the mirrored taps
  // The imaginary taps take the other rail, and the minus sign of the I output is folded into its difference.
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < SIDE; n++) begin
      operand_i[n] <= PRE_WIDTH'(delayed_i[n]) + PRE_WIDTH'(delayed_i[EQ_TAPS-1-n]);
      operand_q[n] <= PRE_WIDTH'(delayed_q[n]) + PRE_WIDTH'(delayed_q[EQ_TAPS-1-n]);
      operand_i[SIDE+1+n] <= PRE_WIDTH'(delayed_q[EQ_TAPS-1-n]) - PRE_WIDTH'(delayed_q[n]);
      operand_q[SIDE+1+n] <= PRE_WIDTH'(delayed_i[n]) - PRE_WIDTH'(delayed_i[EQ_TAPS-1-n]);
    end
    operand_i[SIDE] <= PRE_WIDTH'(delayed_i[SIDE]);
    operand_q[SIDE] <= PRE_WIDTH'(delayed_q[SIDE]);
  end

  // A whole 23 by 16 bit product misses the cycle, so each one is registered as two partial products split at the tap's low byte.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PRODUCTS; p++) begin
      low_i[p] <= operand_i[p] * signed'({1'b0, tap[p][7:0]});
      high_i[p] <= operand_i[p] * signed'(tap[p][15:8]);
      low_q[p] <= operand_q[p] * signed'({1'b0, tap[p][7:0]});
      high_q[p] <= operand_q[p] * signed'(tap[p][15:8]);
    end
  end

  // products added in pairs
  always_comb begin
    for (int p = 0; p < PRODUCTS; p++) begin
      product_i[p] = (GROUP_WIDTH'(high_i[p]) <<< 8) + GROUP_WIDTH'(low_i[p]);
      product_q[p] = (GROUP_WIDTH'(high_q[p]) <<< 8) + GROUP_WIDTH'(low_q[p]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < PRODUCTS / 2; g++) begin
      group_i[g] <= product_i[2*g] + product_i[2*g+1];
      group_q[g] <= product_q[2*g] + product_q[2*g+1];
    end
    group_i[GROUPS-1] <= product_i[PRODUCTS-1];
    group_q[GROUPS-1] <= product_q[PRODUCTS-1];
  end

  // sum and round half up
  always_comb begin
    total_i = ACC_WIDTH'(1) <<< (EQ_SHIFT - 1);
    total_q = ACC_WIDTH'(1) <<< (EQ_SHIFT - 1);
    for (int g = 0; g < GROUPS; g++) begin
      total_i = total_i + ACC_WIDTH'(group_i[g]);
      total_q = total_q + ACC_WIDTH'(group_q[g]);
    end
  end

  always_ff @(posedge core_clk) begin
    rounded_i <= total_i[ACC_WIDTH-1:EQ_SHIFT];
    rounded_q <= total_q[ACC_WIDTH-1:EQ_SHIFT];
  end

  // saturate into the output registers
  always_ff @(posedge core_clk) begin
    dac_i <= saturate(rounded_i);
    dac_q <= saturate(rounded_q);
  end

  function automatic logic [DAC_WIDTH-1:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > ROUNDED_WIDTH'(2 ** (DAC_WIDTH - 1) - 1)) begin
      return {1'b0, {(DAC_WIDTH-1){1'b1}}};
    end
    if (value < -ROUNDED_WIDTH'(2 ** (DAC_WIDTH - 1))) begin
      return {1'b1, {(DAC_WIDTH-1){1'b0}}};
    end
    return value[DAC_WIDTH-1:0];
  endfunction

endmodule
