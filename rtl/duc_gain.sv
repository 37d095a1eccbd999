module duc_gain
  import duc_pkg::*;
  import duc_coef_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,
  input  logic [1:0]                 product_clear,
  input  logic [2*DATA_WIDTH-1:0]    x,
  input  logic [GAIN_WIDTH-1:0]      gain,
  output logic [2*DATA_WIDTH-1:0]    y
);

  localparam int FULL_WIDTH = DATA_WIDTH + GAIN_WIDTH;
  localparam int PRODUCT_WIDTH = FULL_WIDTH + 1;
  localparam longint ROUND = 64'd1 << (GAIN_SHIFT - 1);

  logic signed [FULL_WIDTH-1:0] full [2];
  logic signed [PRODUCT_WIDTH-1:0]  sum [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    duc_multiplier #(
      .A_WIDTH  (DATA_WIDTH),
      .B_WIDTH  (GAIN_WIDTH),
      .B_SIGNED (1'b0)
    ) u_product (
      .clk     (clk),
      .clear   (product_clear[c]),
      .a       (x[DATA_WIDTH*c +: DATA_WIDTH]),
      .b       (gain),
      .product (full[c])
    );

    // never exceeds the input, so no saturation
    assign sum[c] = PRODUCT_WIDTH'(full[c]) + PRODUCT_WIDTH'(ROUND);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        y[DATA_WIDTH*c +: DATA_WIDTH] <= '0;
      end else begin
        y[DATA_WIDTH*c +: DATA_WIDTH] <= DATA_WIDTH'(sum[c] >>> GAIN_SHIFT);
      end
    end
  end

endmodule
