module duc_hb2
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

  // branch taps h2[2i] pair up as (i, PAIRS*2-1-i), one pair a cycle
  localparam int PAIRS = (HB2_TAPS + 1) / 4;
  localparam int LINE = 2 * PAIRS;
  localparam int CENTER = (HB2_TAPS - 1) / 2;
  localparam int ODD_INDEX = (HB2_TAPS - 1) / 4 + 1;
  localparam int ODD_SHIFT = $clog2(HB2_COEF[CENTER]) - HB2_SHIFT;
  localparam int PAIR_WIDTH = DATA_WIDTH + 1;
  localparam longint ROUND = 64'd1 << (HB2_SHIFT - 1);

  // schedule in steps of a half frame, step 0 after the shift
  localparam int HALF = FRAME_CYCLES / 2;
  localparam int SHIFT_PHASE = 4;
  localparam int FIRST_STEP = 3;
  localparam int EVEN_STEP = 2;

  function automatic int accumulator_width();
    longint total;
    total = 0;
    for (int tap = 0; tap < HB2_TAPS; tap += 2) begin
      total += HB2_COEF[tap] < 0 ? -longint'(HB2_COEF[tap]) : longint'(HB2_COEF[tap]);
    end
    return $clog2(total * (64'd1 << (DATA_WIDTH - 1)) + ROUND + 1) + 1;
  endfunction

  // width of the time-shared coefficients
  function automatic int coefficient_width();
    longint largest;
    largest = 0;
    for (int i = 0; i < PAIRS; i++) begin
      largest = HB2_COEF[2*i] < 0 && -longint'(HB2_COEF[2*i]) > largest ? -longint'(HB2_COEF[2*i]) : largest;
      largest = longint'(HB2_COEF[2*i]) > largest ? longint'(HB2_COEF[2*i]) : largest;
    end
    return $clog2(largest + 1) + 1;
  endfunction

  localparam int ACC_WIDTH = accumulator_width();
  localparam int TAP_WIDTH = coefficient_width();
  localparam int PRODUCT_WIDTH = PAIR_WIDTH + TAP_WIDTH;
  localparam int SHIFTED_WIDTH = ACC_WIDTH - HB2_SHIFT;
  localparam logic signed [SHIFTED_WIDTH-1:0] MAXIMUM = SHIFTED_WIDTH'((64'd1 << (DATA_WIDTH - 1)) - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] MINIMUM = -SHIFTED_WIDTH'(64'd1 << (DATA_WIDTH - 1));

  logic [HALF-1:0]                  step;
  logic                             shift;
  logic signed [DATA_WIDTH-1:0]     line [2][LINE];
  logic signed [DATA_WIDTH-1:0]     near [2];
  logic signed [DATA_WIDTH-1:0]     far [2];
  logic signed [PAIR_WIDTH-1:0]     pair [2];
  logic signed [TAP_WIDTH-1:0]      coefficient_next;
  logic signed [TAP_WIDTH-1:0]      coefficient;
  logic signed [PRODUCT_WIDTH-1:0]  product [2];
  logic signed [ACC_WIDTH-1:0]      accumulator [2];
  logic signed [SHIFTED_WIDTH-1:0]  sum [2];
  logic signed [DATA_WIDTH-1:0]     even [2];
  logic signed [DATA_WIDTH-1:0]     odd [2];

  always_comb begin
    for (int u = 0; u < HALF; u++) begin
      step[u] = frame[(SHIFT_PHASE + 1 + u) % HALF] || frame[(SHIFT_PHASE + 1 + u) % HALF + HALF];
    end
  end

  assign shift = step[HALF-1];

  // delay line, shifted every six cycles
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        line[c][0] <= '0;
      end else if (shift) begin
        line[c][0] <= x[DATA_WIDTH*c +: DATA_WIDTH];
      end
      for (int k = 1; k < LINE; k++) begin
        if (clear) begin
          line[c][k] <= '0;
        end else if (shift) begin
          line[c][k] <= line[c][k-1];
        end
      end
    end
  end

  // pair and coefficient of this step
  always_comb begin
    coefficient_next = '0;
    for (int c = 0; c < 2; c++) begin
      near[c] = '0;
      far[c] = '0;
    end
    for (int u = 0; u < PAIRS; u++) begin
      coefficient_next |= step[u] ? TAP_WIDTH'(HB2_COEF[2*u]) : '0;
      for (int c = 0; c < 2; c++) begin
        near[c] |= step[u] ? line[c][u] : '0;
        far[c] |= step[u] ? line[c][LINE-1-u] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      coefficient <= '0;
    end else begin
      coefficient <= coefficient_next;
    end
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        pair[c] <= '0;
      end else begin
        pair[c] <= PAIR_WIDTH'(near[c]) + PAIR_WIDTH'(far[c]);
      end
    end
  end

  // products and accumulation
  for (genvar c = 0; c < 2; c++) begin : g_channel
    duc_multiplier #(
      .A_WIDTH  (PAIR_WIDTH),
      .B_WIDTH  (TAP_WIDTH),
      .B_SIGNED (1'b1)
    ) u_product (
      .clk     (clk),
      .clear   (product_clear[c]),
      .a       (pair[c]),
      .b       (coefficient),
      .product (product[c])
    );
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        accumulator[c] <= '0;
      end else begin
        accumulator[c] <= (step[FIRST_STEP] ? ACC_WIDTH'(ROUND) : accumulator[c]) + ACC_WIDTH'(product[c]);
      end
    end
  end

  // even output rounded and saturated, odd output a delayed sample
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum[c] = SHIFTED_WIDTH'(accumulator[c] >>> HB2_SHIFT);
      if (sum[c] > MAXIMUM) begin
        even[c] = DATA_WIDTH'(MAXIMUM);
      end else if (sum[c] < MINIMUM) begin
        even[c] = DATA_WIDTH'(MINIMUM);
      end else begin
        even[c] = DATA_WIDTH'(sum[c]);
      end
      odd[c] = line[c][ODD_INDEX] <<< ODD_SHIFT;
      y[DATA_WIDTH*c +: DATA_WIDTH] = step[EVEN_STEP] ? even[c] : odd[c];
    end
  end

endmodule
