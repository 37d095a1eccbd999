module duc_sum
  import duc_pkg::*;
(
  input  logic                             core_clk,
  input  logic [PARTITIONS*PSUM_WIDTH-1:0] partition_sum_i,
  input  logic [PARTITIONS*PSUM_WIDTH-1:0] partition_sum_q,
  output logic [SUM_WIDTH-1:0]             sum_i,
  output logic [SUM_WIDTH-1:0]             sum_q
);

  logic signed [PSUM_WIDTH-1:0] near_i [PARTITIONS];
  logic signed [PSUM_WIDTH-1:0] near_q [PARTITIONS];
  logic signed [PSUM_WIDTH-1:0] west_i;
  logic signed [PSUM_WIDTH-1:0] west_q;
  logic signed [PSUM_WIDTH-1:0] east_i;
  logic signed [PSUM_WIDTH-1:0] east_q;
  logic signed [PSUM_WIDTH:0]   middle_i;
  logic signed [PSUM_WIDTH:0]   middle_q;
  logic signed [SUM_WIDTH-1:0]  west_middle_i;
  logic signed [SUM_WIDTH-1:0]  west_middle_q;
  logic signed [PSUM_WIDTH-1:0] east_center_i;
  logic signed [PSUM_WIDTH-1:0] east_center_q;

  // stage under each partition
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      near_i[p] <= partition_sum_i[p*PSUM_WIDTH +: PSUM_WIDTH];
      near_q[p] <= partition_sum_q[p*PSUM_WIDTH +: PSUM_WIDTH];
    end
  end

  // midway for the outer partitions, pair sum for the inner ones
  always_ff @(posedge core_clk) begin
    west_i <= near_i[0];
    west_q <= near_q[0];
    east_i <= near_i[3];
    east_q <= near_q[3];
    middle_i <= (PSUM_WIDTH+1)'(near_i[1]) + (PSUM_WIDTH+1)'(near_i[2]);
    middle_q <= (PSUM_WIDTH+1)'(near_q[1]) + (PSUM_WIDTH+1)'(near_q[2]);
  end

  // west joins the inner pair, east arrives at the center
  always_ff @(posedge core_clk) begin
    west_middle_i <= SUM_WIDTH'(west_i) + SUM_WIDTH'(middle_i);
    west_middle_q <= SUM_WIDTH'(west_q) + SUM_WIDTH'(middle_q);
    east_center_i <= east_i;
    east_center_q <= east_q;
  end

  // block sum
  always_ff @(posedge core_clk) begin
    sum_i <= west_middle_i + SUM_WIDTH'(east_center_i);
    sum_q <= west_middle_q + SUM_WIDTH'(east_center_q);
  end

endmodule
