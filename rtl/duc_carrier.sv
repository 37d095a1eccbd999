module duc_carrier
  import duc_pkg::*;
#(
  parameter int CLEAR_GROUPS = 17
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      restart,
  input  logic [CLEAR_GROUPS-1:0]   clear,
  input  logic [2*IN_WIDTH-1:0]     sample,
  input  logic                      sample_valid,
  input  logic [GAIN_WIDTH-1:0]     gain,
  input  logic [PHASE_WIDTH-1:0]    nco_freq,
  input  logic [PHASE_WIDTH-1:0]    nco_phase,
  output logic [DATA_WIDTH-1:0]     out_i,
  output logic [DATA_WIDTH-1:0]     out_q
);

  // each clear is a copy of reset or restart, so that no copy drives more than about 1,100
  // registers; product registers get their own copies for each channel, because the clear is
  // merged into the multiplier inputs and would else come too late
  localparam int GROUP_FRAME = 0;
  localparam int GROUP_HB1 = 1;
  localparam int GROUP_HB2 = 2;
  localparam int GROUP_POLY = 3;
  localparam int GROUP_NCO = 4;
  localparam int GROUP_MIXER = 5;
  localparam int GROUP_GAIN = 6;
  localparam int GROUP_HB1_PRODUCTS = 7;
  localparam int GROUP_HB2_PRODUCTS = 9;
  localparam int GROUP_POLY_PRODUCTS = 11;
  localparam int GROUP_MIXER_PRODUCTS = 13;
  localparam int GROUP_GAIN_PRODUCTS = 15;
  logic [FRAME_CYCLES-1:1]       frame_bits;
  logic [FRAME_CYCLES-1:0]       frame;
  logic [GAIN_WIDTH-1:0]         gain_register;
  logic [2*DATA_WIDTH-1:0]       hb1_out;
  logic [2*DATA_WIDTH-1:0]       hb2_out;
  logic [2*DATA_WIDTH-1:0]       poly_out;
  logic [2*DATA_WIDTH-1:0]       mixer_out;
  logic [2*DATA_WIDTH-1:0]       gain_out;
  logic signed [IN_WIDTH-1:0]    cosine;
  logic signed [IN_WIDTH-1:0]    sine;

  // one-hot frame phase, 1 in the cycle after a sample is taken; phase 0 ends a frame and also
  // holds from a restart until the first sample, so that the cleared stages stay at zero
  always_ff @(posedge clk) begin
    for (int k = 1; k < FRAME_CYCLES; k++) begin
      if (clear[GROUP_FRAME]) begin
        frame_bits[k] <= 1'b0;
      end else if (k == 1) begin
        frame_bits[k] <= sample_valid;
      end else begin
        frame_bits[k] <= !sample_valid && frame_bits[k-1];
      end
    end
  end

  assign frame = {frame_bits, !(|frame_bits)};

  // gain at the multiplier, loaded with the new gain on a restart
  always_ff @(posedge clk) begin
    if (reset) begin
      gain_register <= '0;
    end else begin
      gain_register <= gain;
    end
  end

  // interpolation by 12
  duc_hb1 u_hb1 (
    .clk           (clk),
    .clear         (clear[GROUP_HB1]),
    .product_clear (clear[GROUP_HB1_PRODUCTS +: 2]),
    .frame         (frame),
    .accept        (sample_valid),
    .sample        (sample),
    .y             (hb1_out)
  );

  duc_hb2 u_hb2 (
    .clk           (clk),
    .clear         (clear[GROUP_HB2]),
    .product_clear (clear[GROUP_HB2_PRODUCTS +: 2]),
    .frame         (frame),
    .x             (hb1_out),
    .y             (hb2_out)
  );

  duc_poly3 u_poly (
    .clk           (clk),
    .clear         (clear[GROUP_POLY]),
    .product_clear (clear[GROUP_POLY_PRODUCTS +: 2]),
    .frame         (frame),
    .x             (hb2_out),
    .y             (poly_out)
  );

  // frequency shift and ramp gain
  duc_nco u_nco (
    .clk         (clk),
    .reset       (reset),
    .restart     (restart),
    .clear       (clear[GROUP_NCO]),
    .frequency   (nco_freq),
    .start_phase (nco_phase),
    .cosine      (cosine),
    .sine        (sine)
  );

  duc_mixer u_mixer (
    .clk           (clk),
    .clear         (clear[GROUP_MIXER]),
    .product_clear (clear[GROUP_MIXER_PRODUCTS +: 2]),
    .x             (poly_out),
    .cosine        (cosine),
    .sine          (sine),
    .y             (mixer_out)
  );

  duc_gain u_gain (
    .clk           (clk),
    .clear         (clear[GROUP_GAIN]),
    .product_clear (clear[GROUP_GAIN_PRODUCTS +: 2]),
    .x             (mixer_out),
    .gain          (gain_register),
    .y             (gain_out)
  );

  assign out_i = gain_out[DATA_WIDTH-1:0];
  assign out_q = gain_out[2*DATA_WIDTH-1:DATA_WIDTH];

endmodule
