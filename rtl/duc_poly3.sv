module duc_poly3
  import duc_pkg::*;
  import duc_coef_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,
  input  logic [1:0]                 product_clear,
  input  logic [FRAME_CYCLES-1:0]    frame,
  input  logic [2*DATA_WIDTH-1:0]    x,
  output logic [2*DATA_WIDTH-1:0]    y
);

  // phases 0 and 2 of the prototype are mirror images and phase 1 is symmetric, so one input
  // needs twelve products a channel, for the sum S and difference D of the outer phases and for
  // phase 1 from pre-added pairs; the outer outputs are then (S + D) / 2 and (S - D) / 2
  localparam int TAPS = POLY_TAPS / POLY_PHASES;
  localparam int PAIRS = TAPS / 2;
  localparam int PAIR_WIDTH = DATA_WIDTH + 1;
  localparam longint OUTER_ROUND = 64'd1 << POLY_SHIFT;
  localparam longint MIDDLE_ROUND = 64'd1 << (POLY_SHIFT - 1);

  // slots of one input, one-hot: sum, difference, middle phase
  localparam int SLOT_SUM = 0;
  localparam int SLOT_DIFFERENCE = 1;
  localparam int SLOT_MIDDLE = 2;

  function automatic int accumulator_width();
    longint total;
    total = 0;
    for (int tap = 0; tap < POLY_TAPS; tap++) begin
      total += POLY_COEF[tap] < 0 ? -longint'(POLY_COEF[tap]) : longint'(POLY_COEF[tap]);
    end
    return $clog2(total * (64'd1 << (DATA_WIDTH - 1)) + OUTER_ROUND + 1) + 1;
  endfunction

  function automatic longint pair_coefficient(int slot, int m);
    longint outer;
    longint mirror;
    outer = longint'(POLY_COEF[POLY_PHASES*m]);
    mirror = longint'(POLY_COEF[POLY_PHASES*(TAPS-1-m)]);
    case (slot)
      SLOT_SUM: return outer + mirror;
      SLOT_DIFFERENCE: return outer - mirror;
      default: return longint'(POLY_COEF[POLY_PHASES*m+1]);
    endcase
  endfunction

  // width of the coefficients of pair m over its three slots
  function automatic int pair_width(int m);
    longint largest;
    largest = 0;
    for (int slot = 0; slot < 3; slot++) begin
      largest = pair_coefficient(slot, m) > largest ? pair_coefficient(slot, m) : largest;
      largest = -pair_coefficient(slot, m) > largest ? -pair_coefficient(slot, m) : largest;
    end
    return $clog2(largest + 1) + 1;
  endfunction

  localparam int ACC_WIDTH = accumulator_width();
  localparam int MIDDLE_WIDTH = ACC_WIDTH - POLY_SHIFT;
  localparam logic signed [MIDDLE_WIDTH-1:0] MAXIMUM = MIDDLE_WIDTH'((64'd1 << (DATA_WIDTH - 1)) - 1);
  localparam logic signed [MIDDLE_WIDTH-1:0] MINIMUM = -MIDDLE_WIDTH'(64'd1 << (DATA_WIDTH - 1));

  logic [2:0]                              slot;
  logic [6:1]                              pattern;
  logic signed [DATA_WIDTH-1:0]            line [2][TAPS];
  logic signed [PAIR_WIDTH-1:0]            operand [2][PAIRS];
  logic signed [ACC_WIDTH-1:0]             term [2][PAIRS];
  logic signed [ACC_WIDTH-1:0]             total [2];
  logic signed [ACC_WIDTH-1:0]             result [2];
  logic signed [ACC_WIDTH-1:0]             sum_hold [2];
  logic signed [ACC_WIDTH-1:0]             outer_sum [2];
  logic signed [ACC_WIDTH-1:0]             outer_difference [2];
  logic signed [DATA_WIDTH-1:0]            first [2];
  logic signed [DATA_WIDTH-1:0]            middle [2];
  logic signed [DATA_WIDTH-1:0]            last [2];
  logic signed [DATA_WIDTH-1:0]            last_hold [2];

  function automatic logic signed [DATA_WIDTH-1:0] saturate(logic signed [MIDDLE_WIDTH-1:0] value);
    if (value > MAXIMUM) begin
      return DATA_WIDTH'(MAXIMUM);
    end else if (value < MINIMUM) begin
      return DATA_WIDTH'(MINIMUM);
    end
    return DATA_WIDTH'(value);
  endfunction

  // the sum slot is the cycle after a shift; inputs arrive at phases 1, 4, 7 and 10
  always_comb begin
    slot = '0;
    for (int k = 0; k < FRAME_CYCLES; k++) begin
      slot[(k + 1) % 3] |= frame[k];
    end
  end

  // delay line
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        line[c][0] <= '0;
      end else if (slot[SLOT_MIDDLE]) begin
        line[c][0] <= x[DATA_WIDTH*c +: DATA_WIDTH];
      end
      for (int k = 1; k < TAPS; k++) begin
        if (clear) begin
          line[c][k] <= '0;
        end else if (slot[SLOT_MIDDLE]) begin
          line[c][k] <= line[c][k-1];
        end
      end
    end
  end

  // slot patterns: pattern p is set in the cycle after a slot s with bit s of p set
  always_ff @(posedge clk) begin
    for (int p = 1; p < 7; p++) begin
      if (clear) begin
        pattern[p] <= 1'b0;
      end else begin
        pattern[p] <= |(slot & 3'(p));
      end
    end
  end

  // pre-added operands of this slot
  always_ff @(posedge clk) begin
    for (int m = 0; m < PAIRS; m++) begin
      for (int c = 0; c < 2; c++) begin
        if (clear) begin
          operand[c][m] <= '0;
        end else if (slot[SLOT_DIFFERENCE]) begin
          operand[c][m] <= PAIR_WIDTH'(line[c][m]) - PAIR_WIDTH'(line[c][TAPS-1-m]);
        end else begin
          operand[c][m] <= PAIR_WIDTH'(line[c][m]) + PAIR_WIDTH'(line[c][TAPS-1-m]);
        end
      end
    end
  end

  // coefficients of this slot and products
  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    localparam int WIDTH = pair_width(m);
    localparam logic signed [WIDTH-1:0] SUM_COEFFICIENT = WIDTH'(pair_coefficient(SLOT_SUM, m));
    localparam logic signed [WIDTH-1:0] DIFFERENCE_COEFFICIENT = WIDTH'(pair_coefficient(SLOT_DIFFERENCE, m));
    localparam logic signed [WIDTH-1:0] MIDDLE_COEFFICIENT = WIDTH'(pair_coefficient(SLOT_MIDDLE, m));

    localparam int PRODUCT_WIDTH = PAIR_WIDTH + WIDTH < ACC_WIDTH ? PAIR_WIDTH + WIDTH : ACC_WIDTH;

    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic signed [WIDTH-1:0]         coefficient;
      logic signed [PRODUCT_WIDTH-1:0] product;

      // a bit that is alike in all slots is a constant, the others read the register of their pattern
      for (genvar b = 0; b < WIDTH; b++) begin : g_bit
        localparam logic [2:0] PATTERN = {MIDDLE_COEFFICIENT[b], DIFFERENCE_COEFFICIENT[b], SUM_COEFFICIENT[b]};

        if (PATTERN == 3'b000) begin : g_zero
          assign coefficient[b] = 1'b0;
        end else if (PATTERN == 3'b111) begin : g_one
          assign coefficient[b] = 1'b1;
        end else begin : g_pattern
          assign coefficient[b] = pattern[PATTERN];
        end
      end

      duc_multiplier #(
        .A_WIDTH       (PAIR_WIDTH),
        .B_WIDTH       (WIDTH),
        .B_SIGNED      (1'b1),
        .PRODUCT_WIDTH (PRODUCT_WIDTH)
      ) u_product (
        .clk     (clk),
        .clear   (product_clear[c]),
        .a       (operand[c][m]),
        .b       (coefficient),
        .product (product)
      );

      assign term[c][m] = ACC_WIDTH'(product);
    end
  end

  // slot results, from the products of the operands of three cycles back
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = (slot[SLOT_SUM] ? ACC_WIDTH'(OUTER_ROUND) : '0) | (slot[SLOT_MIDDLE] ? ACC_WIDTH'(MIDDLE_ROUND) : '0);
      for (int m = 0; m < PAIRS; m++) begin
        total[c] = total[c] + term[c][m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        result[c] <= '0;
      end else begin
        result[c] <= total[c];
      end
    end
  end

  // outputs of one input in phase order 0, 1, 2
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      outer_sum[c] = sum_hold[c] + result[c];
      outer_difference[c] = sum_hold[c] - result[c];
      first[c] = saturate(MIDDLE_WIDTH'(outer_sum[c] >>> (POLY_SHIFT + 1)));
      last[c] = saturate(MIDDLE_WIDTH'(outer_difference[c] >>> (POLY_SHIFT + 1)));
      middle[c] = saturate(MIDDLE_WIDTH'(result[c] >>> POLY_SHIFT));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        sum_hold[c] <= '0;
        last_hold[c] <= '0;
        y[DATA_WIDTH*c +: DATA_WIDTH] <= '0;
      end else begin
        if (slot[SLOT_DIFFERENCE]) begin
          sum_hold[c] <= result[c];
        end
        if (slot[SLOT_MIDDLE]) begin
          last_hold[c] <= last[c];
        end
        if (slot[SLOT_MIDDLE]) begin
          y[DATA_WIDTH*c +: DATA_WIDTH] <= first[c];
        end else if (slot[SLOT_SUM]) begin
          y[DATA_WIDTH*c +: DATA_WIDTH] <= middle[c];
        end else begin
          y[DATA_WIDTH*c +: DATA_WIDTH] <= last_hold[c];
        end
      end
    end
  end

endmodule
