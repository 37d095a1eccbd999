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
  localparam int SLICE = 6;
  localparam int SLICES = (PRE_WIDTH + SLICE - 1) / SLICE;
  localparam int LOW_SLICES = SLICES - 1;
  localparam int TOP_SLICE = PRE_WIDTH - LOW_SLICES * SLICE;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (PRODUCTS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int ROW_WIDTH = EQ_WIDTH + SLICE;
  localparam int TOP_ROW_WIDTH = EQ_WIDTH + TOP_SLICE;
  localparam int GROUP_WIDTH = ROW_WIDTH + $clog2(GROUP_SIZE);
  localparam int TOP_GROUP_WIDTH = TOP_ROW_WIDTH + $clog2(GROUP_SIZE);
  localparam int SLICE_WIDTH = GROUP_WIDTH + $clog2(GROUPS);
  localparam int TOP_SLICE_WIDTH = TOP_GROUP_WIDTH + $clog2(GROUPS);
  localparam int ACC_WIDTH = PRE_WIDTH + EQ_WIDTH + 3;
  localparam int ROUNDED_WIDTH = ACC_WIDTH - EQ_SHIFT;
  localparam int LOW_TERMS = (EQ_SHIFT + SLICE - 1) / SLICE;
  localparam int LOW_WIDTH = EQ_SHIFT + $clog2(LOW_TERMS + 1);

  logic signed [EQ_WIDTH-1:0]        tap [EQ_TAPS];
  logic signed [SUM_WIDTH-1:0]       history_i [1:EQ_TAPS-1];
  logic signed [SUM_WIDTH-1:0]       history_q [1:EQ_TAPS-1];
  logic signed [SUM_WIDTH-1:0]       delayed_i [EQ_TAPS];
  logic signed [SUM_WIDTH-1:0]       delayed_q [EQ_TAPS];

  logic signed [PRE_WIDTH-1:0]       operand_i [PRODUCTS];
  logic signed [PRE_WIDTH-1:0]       operand_q [PRODUCTS];

  logic signed [ROW_WIDTH-1:0]       row_i [LOW_SLICES][PRODUCTS];
  logic signed [ROW_WIDTH-1:0]       row_q [LOW_SLICES][PRODUCTS];
  logic signed [TOP_ROW_WIDTH-1:0]   top_row_i [PRODUCTS];
  logic signed [TOP_ROW_WIDTH-1:0]   top_row_q [PRODUCTS];

  logic signed [GROUP_WIDTH-1:0]     group_next_i [LOW_SLICES][GROUPS];
  logic signed [GROUP_WIDTH-1:0]     group_next_q [LOW_SLICES][GROUPS];
  logic signed [TOP_GROUP_WIDTH-1:0] top_group_next_i [GROUPS];
  logic signed [TOP_GROUP_WIDTH-1:0] top_group_next_q [GROUPS];
  logic signed [GROUP_WIDTH-1:0]     group_i [LOW_SLICES][GROUPS];
  logic signed [GROUP_WIDTH-1:0]     group_q [LOW_SLICES][GROUPS];
  logic signed [TOP_GROUP_WIDTH-1:0] top_group_i [GROUPS];
  logic signed [TOP_GROUP_WIDTH-1:0] top_group_q [GROUPS];

  logic signed [SLICE_WIDTH-1:0]     slice_next_i [LOW_SLICES];
  logic signed [SLICE_WIDTH-1:0]     slice_next_q [LOW_SLICES];
  logic signed [TOP_SLICE_WIDTH-1:0] top_slice_next_i;
  logic signed [TOP_SLICE_WIDTH-1:0] top_slice_next_q;
  logic signed [SLICE_WIDTH-1:0]     slice_i [LOW_SLICES];
  logic signed [SLICE_WIDTH-1:0]     slice_q [LOW_SLICES];
  logic signed [TOP_SLICE_WIDTH-1:0] top_slice_i;
  logic signed [TOP_SLICE_WIDTH-1:0] top_slice_q;

  logic signed [ACC_WIDTH-1:0]       weighted_i [SLICES];
  logic signed [ACC_WIDTH-1:0]       weighted_q [SLICES];
  logic [LOW_WIDTH-1:0]              low_next_i;
  logic [LOW_WIDTH-1:0]              low_next_q;
  logic signed [ROUNDED_WIDTH-1:0]   upper_next_i;
  logic signed [ROUNDED_WIDTH-1:0]   upper_next_q;
  logic [LOW_WIDTH-1:EQ_SHIFT]       round_carry_i;
  logic [LOW_WIDTH-1:EQ_SHIFT]       round_carry_q;
  logic signed [ROUNDED_WIDTH-1:0]   upper_i;
  logic signed [ROUNDED_WIDTH-1:0]   upper_q;
  logic signed [ROUNDED_WIDTH-1:0]   rounded_i;
  logic signed [ROUNDED_WIDTH-1:0]   rounded_q;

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

  // A whole 23 by 16 bit product misses the cycle, so the operand is cut into slices and each tap
  // times slice is registered: the low slices unsigned, the top one signed.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int s = 0; s < LOW_SLICES; s++) begin
        row_i[s][p] <= tap[p] * signed'({1'b0, operand_i[p][s*SLICE +: SLICE]});
        row_q[s][p] <= tap[p] * signed'({1'b0, operand_q[p][s*SLICE +: SLICE]});
      end
      top_row_i[p] <= tap[p] * signed'(operand_i[p][PRE_WIDTH-1 -: TOP_SLICE]);
      top_row_q[p] <= tap[p] * signed'(operand_q[p][PRE_WIDTH-1 -: TOP_SLICE]);
    end
  end

  // rows of one slice added in groups
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int s = 0; s < LOW_SLICES; s++) begin
        group_next_i[s][g] = '0;
        group_next_q[s][g] = '0;
        for (int p = g * GROUP_SIZE; p < (g + 1) * GROUP_SIZE && p < PRODUCTS; p++) begin
          group_next_i[s][g] = group_next_i[s][g] + GROUP_WIDTH'(row_i[s][p]);
          group_next_q[s][g] = group_next_q[s][g] + GROUP_WIDTH'(row_q[s][p]);
        end
      end
      top_group_next_i[g] = '0;
      top_group_next_q[g] = '0;
      for (int p = g * GROUP_SIZE; p < (g + 1) * GROUP_SIZE && p < PRODUCTS; p++) begin
        top_group_next_i[g] = top_group_next_i[g] + TOP_GROUP_WIDTH'(top_row_i[p]);
        top_group_next_q[g] = top_group_next_q[g] + TOP_GROUP_WIDTH'(top_row_q[p]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    group_i <= group_next_i;
    group_q <= group_next_q;
    top_group_i <= top_group_next_i;
    top_group_q <= top_group_next_q;
  end

  // one sum for each slice
  always_comb begin
    for (int s = 0; s < LOW_SLICES; s++) begin
      slice_next_i[s] = '0;
      slice_next_q[s] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        slice_next_i[s] = slice_next_i[s] + SLICE_WIDTH'(group_i[s][g]);
        slice_next_q[s] = slice_next_q[s] + SLICE_WIDTH'(group_q[s][g]);
      end
    end
    top_slice_next_i = '0;
    top_slice_next_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      top_slice_next_i = top_slice_next_i + TOP_SLICE_WIDTH'(top_group_i[g]);
      top_slice_next_q = top_slice_next_q + TOP_SLICE_WIDTH'(top_group_q[g]);
    end
  end

  always_ff @(posedge core_clk) begin
    slice_i <= slice_next_i;
    slice_q <= slice_next_q;
    top_slice_i <= top_slice_next_i;
    top_slice_q <= top_slice_next_q;
  end

  // The slices are joined at their weights in two parts cut at the rounding point: the bits above
  // it, and the carry that the bits below it and the rounding constant give into it.
  always_comb begin
    for (int s = 0; s < LOW_SLICES; s++) begin
      weighted_i[s] = ACC_WIDTH'(slice_i[s]) <<< (s * SLICE);
      weighted_q[s] = ACC_WIDTH'(slice_q[s]) <<< (s * SLICE);
    end
    weighted_i[SLICES-1] = ACC_WIDTH'(top_slice_i) <<< (LOW_SLICES * SLICE);
    weighted_q[SLICES-1] = ACC_WIDTH'(top_slice_q) <<< (LOW_SLICES * SLICE);
    low_next_i = LOW_WIDTH'(1) << (EQ_SHIFT - 1);
    low_next_q = LOW_WIDTH'(1) << (EQ_SHIFT - 1);
    upper_next_i = '0;
    upper_next_q = '0;
    for (int s = 0; s < SLICES; s++) begin
      low_next_i = low_next_i + LOW_WIDTH'(weighted_i[s][EQ_SHIFT-1:0]);
      low_next_q = low_next_q + LOW_WIDTH'(weighted_q[s][EQ_SHIFT-1:0]);
      upper_next_i = upper_next_i + weighted_i[s][ACC_WIDTH-1:EQ_SHIFT];
      upper_next_q = upper_next_q + weighted_q[s][ACC_WIDTH-1:EQ_SHIFT];
    end
  end

  always_ff @(posedge core_clk) begin
    upper_i <= upper_next_i;
    upper_q <= upper_next_q;
    round_carry_i <= low_next_i[LOW_WIDTH-1:EQ_SHIFT];
    round_carry_q <= low_next_q[LOW_WIDTH-1:EQ_SHIFT];
  end

  // rounded half up
  always_ff @(posedge core_clk) begin
    rounded_i <= upper_i + ROUNDED_WIDTH'(round_carry_i);
    rounded_q <= upper_q + ROUNDED_WIDTH'(round_carry_q);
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
