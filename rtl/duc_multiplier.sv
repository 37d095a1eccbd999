module duc_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter int MAX_SLICE = 6,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                            clk,
  input  logic                            clear,
  input  logic signed [A_WIDTH-1:0]       a,
  input  logic [B_WIDTH-1:0]              b,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  // two stages: a times slices of b of at most MAX_SLICE bits, then their sum
  localparam int SLICES = (B_WIDTH + MAX_SLICE - 1) / MAX_SLICE;
  localparam int SLICE = (B_WIDTH + SLICES - 1) / SLICES;

  logic signed [PRODUCT_WIDTH-1:0] term [SLICES];
  logic signed [PRODUCT_WIDTH-1:0] sum;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int WIDTH = k == SLICES - 1 ? B_WIDTH - k * SLICE : SLICE;
    localparam bit TOP_SIGNED = k == SLICES - 1 && B_SIGNED;

    logic signed [WIDTH:0]           digit;
    logic signed [A_WIDTH+WIDTH-1:0] partial;

    if (TOP_SIGNED) begin : g_signed
      assign digit = $signed({b[B_WIDTH-1], b[B_WIDTH-1 -: WIDTH]});
    end else begin : g_unsigned
      assign digit = $signed({1'b0, b[k*SLICE +: WIDTH]});
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        partial <= '0;
      end else begin
        partial <= (A_WIDTH + WIDTH)'(a * digit);
      end
    end

    assign term[k] = PRODUCT_WIDTH'(partial) <<< (k * SLICE);
  end

  always_comb begin
    sum = '0;
    for (int k = 0; k < SLICES; k++) begin
      sum = sum + term[k];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      product <= '0;
    end else begin
      product <= sum;
    end
  end

endmodule
