module duc_nco
  import duc_pkg::*;
  import duc_coef_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          restart,
  input  logic                          clear,
  input  logic [PHASE_WIDTH-1:0]        frequency,
  input  logic [PHASE_WIDTH-1:0]        start_phase,
  output logic signed [IN_WIDTH-1:0]    cosine,
  output logic signed [IN_WIDTH-1:0]    sine
);

  localparam int XY_WIDTH = CORDIC_XY_WIDTH;
  localparam int TRIG_WIDTH = IN_WIDTH;
  localparam int ROUNDED_WIDTH = XY_WIDTH - CORDIC_GUARD;
  localparam logic signed [XY_WIDTH-1:0] START = XY_WIDTH'(CORDIC_START);
  localparam logic signed [ROUNDED_WIDTH-1:0] LIMIT = ROUNDED_WIDTH'(NCO_AMPLITUDE);

  // z after iteration i - 1 lies within the angle of that iteration
  function automatic int z_width(int stage);
    if (stage <= 1) begin
      return CORDIC_Z_WIDTH;
    end
    return $clog2(CORDIC_ANGLE[stage-1] + 1) + 1;
  endfunction

  logic [PHASE_WIDTH-1:0]             accumulator;
  logic [CORDIC_PHASE_BITS-1:0]       turn;
  logic signed [CORDIC_Z_WIDTH-1:0]   angle;
  logic                               first_direction;
  logic signed [CORDIC_Z_WIDTH-1:0]   first_z;
  logic [1:0]                         first_quadrant;
  logic [1:0]                         start_direction;
  logic signed [z_width(2)-1:0]       second_z;
  logic [1:0]                         second_quadrant;
  logic signed [XY_WIDTH-1:0]         start_y;

  logic signed [XY_WIDTH-1:0]         x_bus [2:CORDIC_STAGES];
  logic signed [XY_WIDTH-1:0]         y_bus [2:CORDIC_STAGES];
  logic signed [CORDIC_Z_WIDTH-1:0]   z_bus [2:CORDIC_STAGES-1];
  logic [1:0]                         quadrant_bus [2:CORDIC_STAGES];

  logic signed [ROUNDED_WIDTH-1:0]    x_rounded;
  logic signed [ROUNDED_WIDTH-1:0]    y_rounded;
  logic signed [TRIG_WIDTH-1:0]       cosine_octant;
  logic signed [TRIG_WIDTH-1:0]       sine_octant;
  logic [1:0]                         quadrant;

  // phase accumulator
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
    end else if (restart) begin
      accumulator <= start_phase;
    end else begin
      accumulator <= accumulator + frequency;
    end
  end

  // quadrant and residual angle; the first two iterations keep only their directions,
  // since x and y still follow from the fixed start vector
  assign turn = accumulator[PHASE_WIDTH-1 -: CORDIC_PHASE_BITS] + CORDIC_PHASE_BITS'(1 << (CORDIC_PHASE_BITS - 3));
  assign angle = (CORDIC_Z_WIDTH'(turn[CORDIC_PHASE_BITS-3:0]) - CORDIC_Z_WIDTH'(1 << (CORDIC_PHASE_BITS - 3))) <<< CORDIC_ANGLE_GUARD;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_direction <= 1'b0;
      first_z <= '0;
      first_quadrant <= '0;
    end else begin
      first_direction <= angle >= 0;
      first_z <= angle >= 0 ? angle - CORDIC_Z_WIDTH'(CORDIC_ANGLE[0]) : angle + CORDIC_Z_WIDTH'(CORDIC_ANGLE[0]);
      first_quadrant <= turn[CORDIC_PHASE_BITS-1 -: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      start_direction <= '0;
      second_z <= '0;
      second_quadrant <= '0;
    end else begin
      start_direction <= {first_z >= 0, first_direction};
      second_z <= first_z >= 0 ? z_width(2)'(first_z - CORDIC_Z_WIDTH'(CORDIC_ANGLE[1])) : z_width(2)'(first_z + CORDIC_Z_WIDTH'(CORDIC_ANGLE[1]));
      second_quadrant <= first_quadrant;
    end
  end

  assign start_y = start_direction[0] ? START : -START;
  assign x_bus[2] = start_direction[1] ? START - (start_y >>> 1) : START + (start_y >>> 1);
  assign y_bus[2] = start_direction[1] ? start_y + (START >>> 1) : start_y - (START >>> 1);
  assign z_bus[2] = CORDIC_Z_WIDTH'(second_z);
  assign quadrant_bus[2] = second_quadrant;

  // one iteration a stage
  for (genvar i = 2; i < CORDIC_STAGES; i++) begin : g_stage
    localparam int Z_IN = z_width(i);
    localparam int Z_OUT = z_width(i + 1);

    logic                        direction;
    logic signed [XY_WIDTH-1:0]  x;
    logic signed [XY_WIDTH-1:0]  y;
    logic [1:0]                  quadrant_delay;

    assign direction = !z_bus[i][Z_IN-1];

    always_ff @(posedge clk) begin
      if (clear) begin
        x <= '0;
        y <= '0;
        quadrant_delay <= '0;
      end else begin
        x <= direction ? x_bus[i] - (y_bus[i] >>> i) : x_bus[i] + (y_bus[i] >>> i);
        y <= direction ? y_bus[i] + (x_bus[i] >>> i) : y_bus[i] - (x_bus[i] >>> i);
        quadrant_delay <= quadrant_bus[i];
      end
    end

    assign x_bus[i+1] = x;
    assign y_bus[i+1] = y;
    assign quadrant_bus[i+1] = quadrant_delay;

    // the last iteration's angle is not used
    if (i < CORDIC_STAGES - 1) begin : g_angle
      logic signed [Z_IN-1:0]  z_in;
      logic signed [Z_OUT-1:0] z;

      assign z_in = z_bus[i][Z_IN-1:0];

      always_ff @(posedge clk) begin
        if (clear) begin
          z <= '0;
        end else begin
          z <= direction ? Z_OUT'(z_in - Z_IN'(CORDIC_ANGLE[i])) : Z_OUT'(z_in + Z_IN'(CORDIC_ANGLE[i]));
        end
      end

      assign z_bus[i+1] = CORDIC_Z_WIDTH'(z);
    end
  end

  // rounding to the amplitude, then the quadrant
  assign x_rounded = ROUNDED_WIDTH'((x_bus[CORDIC_STAGES] + XY_WIDTH'(1 << (CORDIC_GUARD - 1))) >>> CORDIC_GUARD);
  assign y_rounded = ROUNDED_WIDTH'((y_bus[CORDIC_STAGES] + XY_WIDTH'(1 << (CORDIC_GUARD - 1))) >>> CORDIC_GUARD);

  always_ff @(posedge clk) begin
    if (clear) begin
      cosine_octant <= '0;
      sine_octant <= '0;
      quadrant <= '0;
    end else begin
      cosine_octant <= x_rounded > LIMIT ? TRIG_WIDTH'(LIMIT) : x_rounded < -LIMIT ? TRIG_WIDTH'(-LIMIT) : TRIG_WIDTH'(x_rounded);
      sine_octant <= y_rounded > LIMIT ? TRIG_WIDTH'(LIMIT) : y_rounded < -LIMIT ? TRIG_WIDTH'(-LIMIT) : TRIG_WIDTH'(y_rounded);
      quadrant <= quadrant_bus[CORDIC_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      case (quadrant)
        2'd0: begin
          cosine <= cosine_octant;
          sine <= sine_octant;
        end
        2'd1: begin
          cosine <= -sine_octant;
          sine <= cosine_octant;
        end
        2'd2: begin
          cosine <= -cosine_octant;
          sine <= -sine_octant;
        end
        default: begin
          cosine <= sine_octant;
          sine <= -cosine_octant;
        end
      endcase
    end
  end

endmodule
