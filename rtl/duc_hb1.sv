module duc_hb1
  import duc_pkg::*;
  import duc_coef_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,
  input  logic [1:0]                 product_clear,
  input  logic [FRAME_CYCLES-1:0]    frame,
  input  logic                       accept,
  input  logic [2*IN_WIDTH-1:0]      sample,
  output logic [2*DATA_WIDTH-1:0]    y
);

  // branch taps h1[2i] pair up as (i, PAIRS*2-1-i); the outer pair has a fixed product
  localparam int PAIRS = (HB1_TAPS + 1) / 4;
  localparam int LINE = 2 * PAIRS;
  localparam int CENTER = (HB1_TAPS - 1) / 2;
  localparam int ODD_INDEX = (HB1_TAPS - 1) / 4 + 1;
  localparam int ODD_SHIFT = $clog2(HB1_COEF[CENTER]) - HB1_SHIFT;
  localparam int PAIR_WIDTH = IN_WIDTH + 1;
  localparam longint ROUND = 64'd1 << (HB1_SHIFT - 1);

  // schedule in frame phases: pair i is selected at phase i mod FRAME_CYCLES
  localparam int FIRST_PHASE = 4;
  localparam int EVEN_PHASE = 4;

  function automatic int accumulator_width();
    longint total;
    total = 0;
    for (int tap = 0; tap < HB1_TAPS; tap += 2) begin
      total += HB1_COEF[tap] < 0 ? -longint'(HB1_COEF[tap]) : longint'(HB1_COEF[tap]);
    end
    return $clog2(total * (64'd1 << (IN_WIDTH - 1)) + ROUND + 1) + 1;
  endfunction

  // width of the time-shared coefficients
  function automatic int coefficient_width();
    longint largest;
    largest = 0;
    for (int i = 1; i < PAIRS; i++) begin
      largest = HB1_COEF[2*i] < 0 && -longint'(HB1_COEF[2*i]) > largest ? -longint'(HB1_COEF[2*i]) : largest;
      largest = longint'(HB1_COEF[2*i]) > largest ? longint'(HB1_COEF[2*i]) : largest;
    end
    return $clog2(largest + 1) + 1;
  endfunction

  // the outer pair's fixed coefficient without its low zero bits
  function automatic int outer_zeros();
    int zeros;
    zeros = 0;
    while (zeros < COEF_WIDTH - 1 && HB1_COEF[0][zeros] == 1'b0) begin
      zeros++;
    end
    return zeros;
  endfunction

  localparam int ACC_WIDTH = accumulator_width();
  localparam int TAP_WIDTH = coefficient_width();
  localparam int OUTER_ZEROS = outer_zeros();
  localparam logic signed [COEF_WIDTH-1:0] OUTER_COEF = HB1_COEF[0] >>> OUTER_ZEROS;
  localparam int OUTER_WIDTH = PAIR_WIDTH + $clog2((OUTER_COEF < 0 ? -OUTER_COEF : OUTER_COEF) + 1) + 1;
  localparam int PRODUCT_WIDTH = PAIR_WIDTH + TAP_WIDTH;
  localparam int SHIFTED_WIDTH = ACC_WIDTH - HB1_SHIFT;
  localparam logic signed [SHIFTED_WIDTH-1:0] MAXIMUM = SHIFTED_WIDTH'((64'd1 << (DATA_WIDTH - 1)) - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] MINIMUM = -SHIFTED_WIDTH'(64'd1 << (DATA_WIDTH - 1));

  logic signed [IN_WIDTH-1:0]   line [2][LINE];
  logic signed [IN_WIDTH-1:0]   near [2];
  logic signed [IN_WIDTH-1:0]   far [2];
  logic signed [PAIR_WIDTH-1:0] pair [2];
  logic signed [TAP_WIDTH-1:0]  coefficient_next;
  logic signed [TAP_WIDTH-1:0]  coefficient;
  logic signed [PRODUCT_WIDTH-1:0] product [2];
  logic signed [PAIR_WIDTH-1:0] outer_pair [2];
  logic signed [OUTER_WIDTH-1:0] outer_term [2];
  logic signed [ACC_WIDTH-1:0]  accumulator [2];
  logic signed [SHIFTED_WIDTH-1:0]  sum [2];
  logic signed [DATA_WIDTH-1:0] even [2];
  logic signed [DATA_WIDTH-1:0] odd [2];

  // delay line, one shift a sample
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        line[c][0] <= '0;
      end else if (accept) begin
        line[c][0] <= sample[IN_WIDTH*c +: IN_WIDTH];
      end
      for (int k = 1; k < LINE; k++) begin
        if (clear) begin
          line[c][k] <= '0;
        end else if (accept) begin
          line[c][k] <= line[c][k-1];
        end
      end
    end
  end

  // pair and coefficient of this phase
  always_comb begin
    coefficient_next = '0;
    for (int c = 0; c < 2; c++) begin
      near[c] = '0;
      far[c] = '0;
    end
    for (int i = 1; i < PAIRS; i++) begin
      coefficient_next |= frame[i % FRAME_CYCLES] ? TAP_WIDTH'(HB1_COEF[2*i]) : '0;
      for (int c = 0; c < 2; c++) begin
        near[c] |= frame[i % FRAME_CYCLES] ? line[c][i] : '0;
        far[c] |= frame[i % FRAME_CYCLES] ? line[c][LINE-1-i] : '0;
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
        outer_pair[c] <= '0;
        outer_term[c] <= '0;
      end else begin
        pair[c] <= PAIR_WIDTH'(near[c]) + PAIR_WIDTH'(far[c]);
        outer_pair[c] <= PAIR_WIDTH'(line[c][0]) + PAIR_WIDTH'(line[c][LINE-1]);
        outer_term[c] <= OUTER_WIDTH'(outer_pair[c] * OUTER_COEF);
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
        accumulator[c] <= (frame[FIRST_PHASE] ? (ACC_WIDTH'(outer_term[c]) <<< OUTER_ZEROS) + ACC_WIDTH'(ROUND) : accumulator[c]) + ACC_WIDTH'(product[c]);
      end
    end
  end

  // even output rounded and saturated, odd output a delayed sample
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum[c] = SHIFTED_WIDTH'(accumulator[c] >>> HB1_SHIFT);
      if (sum[c] > MAXIMUM) begin
        even[c] = DATA_WIDTH'(MAXIMUM);
      end else if (sum[c] < MINIMUM) begin
        even[c] = DATA_WIDTH'(MINIMUM);
      end else begin
        even[c] = DATA_WIDTH'(sum[c]);
      end
      odd[c] = DATA_WIDTH'(line[c][ODD_INDEX]) <<< ODD_SHIFT;
      y[DATA_WIDTH*c +: DATA_WIDTH] = frame[EVEN_PHASE] ? even[c] : odd[c];
    end
  end

endmodule
