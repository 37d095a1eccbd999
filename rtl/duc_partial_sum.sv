module duc_partial_sum
  import duc_pkg::*;
#(
  parameter int WIDTH = DATA_WIDTH
) (
  input  logic                      clk,
  input  logic [CARRIERS-1:0]       enable,
  input  logic [CARRIERS*WIDTH-1:0] carrier_i,
  input  logic [CARRIERS*WIDTH-1:0] carrier_q,
  output logic [PSUM_WIDTH-1:0]     sum_i,
  output logic [PSUM_WIDTH-1:0]     sum_q
);

  localparam int PAIRS = (CARRIERS + 1) / 2;

  logic signed [WIDTH-1:0]      masked_i [CARRIERS];
  logic signed [WIDTH-1:0]      masked_q [CARRIERS];
  logic signed [PSUM_WIDTH-1:0] pair_i [PAIRS];
  logic signed [PSUM_WIDTH-1:0] pair_q [PAIRS];
  logic signed [PSUM_WIDTH-1:0] total_i;
  logic signed [PSUM_WIDTH-1:0] total_q;

  // dropped carriers masked out
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      masked_i[c] = enable[c] ? carrier_i[WIDTH*c +: WIDTH] : '0;
      masked_q[c] = enable[c] ? carrier_q[WIDTH*c +: WIDTH] : '0;
    end
  end

  // pair sums
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (2 * p + 1 < CARRIERS) begin
        pair_i[p] <= PSUM_WIDTH'(masked_i[2*p]) + PSUM_WIDTH'(masked_i[2*p+1]);
        pair_q[p] <= PSUM_WIDTH'(masked_q[2*p]) + PSUM_WIDTH'(masked_q[2*p+1]);
      end else begin
        pair_i[p] <= PSUM_WIDTH'(masked_i[2*p]);
        pair_q[p] <= PSUM_WIDTH'(masked_q[2*p]);
      end
    end
  end

  // output registers
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int p = 0; p < PAIRS; p++) begin
      total_i = total_i + pair_i[p];
      total_q = total_q + pair_q[p];
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
