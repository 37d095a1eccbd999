module duc_mixer
  import duc_pkg::*;
  import duc_coef_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,
  input  logic [1:0]                 product_clear,
  input  logic [2*DATA_WIDTH-1:0]    x,
  input  logic signed [IN_WIDTH-1:0] cosine,
  input  logic signed [IN_WIDTH-1:0] sine,
  output logic [2*DATA_WIDTH-1:0]    y
);

  localparam int FULL_WIDTH = DATA_WIDTH + IN_WIDTH;
  localparam int PRODUCT_WIDTH = DATA_WIDTH + IN_WIDTH + 1;
  localparam int SHIFTED_WIDTH = PRODUCT_WIDTH - MIX_SHIFT;
  localparam longint ROUND = 64'd1 << (MIX_SHIFT - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] MAXIMUM = SHIFTED_WIDTH'((64'd1 << (DATA_WIDTH - 1)) - 1);
  localparam logic signed [SHIFTED_WIDTH-1:0] MINIMUM = -SHIFTED_WIDTH'(64'd1 << (DATA_WIDTH - 1));

  // products: i cos, q sin, i sin, q cos
  localparam int I_COS = 0;
  localparam int Q_SIN = 1;
  localparam int I_SIN = 2;
  localparam int Q_COS = 3;

  logic signed [DATA_WIDTH-1:0]    data [4];
  logic signed [IN_WIDTH-1:0]      trig [4];
  logic signed [FULL_WIDTH-1:0]    full [4];
  logic signed [PRODUCT_WIDTH-1:0]     product [4];
  logic signed [PRODUCT_WIDTH-1:0]     sum [2];
  logic signed [SHIFTED_WIDTH-1:0] shifted [2];

  assign data[I_COS] = x[DATA_WIDTH-1:0];
  assign data[Q_SIN] = x[2*DATA_WIDTH-1:DATA_WIDTH];
  assign data[I_SIN] = x[DATA_WIDTH-1:0];
  assign data[Q_COS] = x[2*DATA_WIDTH-1:DATA_WIDTH];
  assign trig[I_COS] = cosine;
  assign trig[Q_SIN] = sine;
  assign trig[I_SIN] = sine;
  assign trig[Q_COS] = cosine;

  for (genvar k = 0; k < 4; k++) begin : g_product
    duc_multiplier #(
      .A_WIDTH  (DATA_WIDTH),
      .B_WIDTH  (IN_WIDTH),
      .B_SIGNED (1'b1)
    ) u_product (
      .clk     (clk),
      .clear   (product_clear[k / 2]),
      .a       (data[k]),
      .b       (trig[k]),
      .product (full[k])
    );

    assign product[k] = PRODUCT_WIDTH'(full[k]);
  end

  // complex product, rounded and saturated
  assign sum[0] = product[I_COS] - product[Q_SIN] + PRODUCT_WIDTH'(ROUND);
  assign sum[1] = product[I_SIN] + product[Q_COS] + PRODUCT_WIDTH'(ROUND);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      shifted[c] = SHIFTED_WIDTH'(sum[c] >>> MIX_SHIFT);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        y[DATA_WIDTH*c +: DATA_WIDTH] <= '0;
      end else if (shifted[c] > MAXIMUM) begin
        y[DATA_WIDTH*c +: DATA_WIDTH] <= DATA_WIDTH'(MAXIMUM);
      end else if (shifted[c] < MINIMUM) begin
        y[DATA_WIDTH*c +: DATA_WIDTH] <= DATA_WIDTH'(MINIMUM);
      end else begin
        y[DATA_WIDTH*c +: DATA_WIDTH] <= DATA_WIDTH'(shifted[c]);
      end
    end
  end

endmodule
