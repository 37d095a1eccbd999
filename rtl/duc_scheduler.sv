module duc_scheduler
  import duc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      cfg_rst_n,
  input  logic                      sysref,

  // register file
  input  logic                      arm_write,
  input  logic                      arm_value,
  input  logic [TIME_WIDTH-1:0]     time_load,
  input  logic [3:0]                ramp_shift,
  output logic                      armed,
  output logic                      time_valid,
  output logic [TIME_WIDTH-1:0]     time_now,
  output logic [1:0]                zone,
  output logic                      late_event,
  output logic                      bad_opcode_event,

  // queue head
  input  logic                      head_valid,
  input  logic [63:0]               head_data,
  output logic                      head_ready,

  // ramp players, carrier k = 4p + l
  output logic [PARTITIONS*4-1:0]   commit_add,
  output logic [PARTITIONS*4-1:0]   commit_drop,
  output logic [PARTITIONS*4-1:0]   front_add,
  output logic [PARTITIONS*4-1:0]   front_drop,
  output logic                      ramp_tick,

  // partitions and overrange
  output logic [PARTITIONS-1:0]     sample_tick,
  output logic [9:0]                time_low
);

  // targets 0 to 15 are carriers, the last one is the zone
  localparam int TARGETS = PARTITIONS * 4 + 1;
  localparam int ZONE_TARGET = TARGETS - 1;
  localparam int COPIES = PARTITIONS + 1;
  localparam int HALF = TIME_WIDTH / 2;

  logic                      sysref_sample;
  logic                      sysref_last;
  logic                      load;
  logic [TIME_WIDTH-1:0]     time_load_core;
  logic [TIME_WIDTH-1:0]     time_load_step;
  logic [14:0]               ramp_mask;
  logic [TIME_WIDTH-1:0]     time_count;
  logic [TIME_WIDTH-1:0]     time_ahead_next;
  logic [TIME_WIDTH-1:0]     time_ahead [COPIES];
  logic                      time_valid_ahead;
  logic [3:0]                frame_ahead;

  logic                      take;
  logic [3:0]                head_opcode;
  logic                      head_known;
  logic                      staging_valid;
  logic                      staging_settled;
  logic [TIME_WIDTH-1:0]     staging_time;
  logic [1:0]                staging_info;
  logic [TARGETS-1:0]        staging_target;
  logic                      staging_equal;
  logic                      staging_due;
  logic                      staging_borrow;
  logic                      staging_sign;
  logic                      staging_sign_borrowed;
  logic                      staging_late;

  logic [TARGETS-1:0]        front_valid;
  logic [TIME_WIDTH-1:0]     front_time [TARGETS];
  logic [1:0]                front_info [TARGETS];
  logic [TARGETS-1:0]        front_due;
  logic [TARGETS-1:0]        front_borrow;
  logic [TARGETS-1:0]        front_sign;
  logic [TARGETS-1:0]        front_sign_borrowed;
  logic [TARGETS-1:0]        front_behind;
  logic [TARGETS-1:0]        front_behind_valid;
  logic [TARGETS-1:0]        back_valid;
  logic [TIME_WIDTH-1:0]     back_time [TARGETS];
  logic [1:0]                back_info [TARGETS];
  logic [TARGETS-1:0]        back_due;
  logic [TARGETS-1:0]        back_late;
  logic [TARGETS-1:0]        commit;
  logic                      commit_zone;
  logic [TARGETS-1:0]        commit_late;
  logic [TARGETS-1:0]        fill;
  logic [TARGETS-1:0]        back_fill;

  logic [TARGETS-1:0]        front_valid_next;
  logic [TIME_WIDTH-1:0]     front_time_next [TARGETS];
  logic [1:0]                front_info_next [TARGETS];
  logic [TARGETS-1:0]        front_due_next;
  logic [TARGETS-1:0]        due_next;
  logic [TARGETS-1:0]        late_next;
  logic [TARGETS-1:0]        front_equal;
  logic [TARGETS-1:0]        back_equal;

  // sysref edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sysref_sample <= 1'b0;
      sysref_last <= 1'b0;
    end else begin
      sysref_sample <= sysref;
      sysref_last <= sysref_sample;
    end
  end

  assign load = sysref_sample && !sysref_last && armed;

  // configuration in the core domain
  always_ff @(posedge core_clk) begin
    time_load_core <= time_load;
    time_load_step <= time_load_core + 1'b1;
    for (int i = 0; i < 15; i++) begin
      ramp_mask[i] <= (i < 3) || (i < 32'(ramp_shift));
    end
  end

  // arming
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !cfg_rst_n) begin
      armed <= 1'b0;
    end else if (arm_write) begin
      armed <= arm_value;
    end else if (load) begin
      armed <= 1'b0;
    end
  end

  // The incrementer runs two cycles ahead of the counter, and time_ahead_next is
  // that value with the load applied. The copies of time_ahead one cycle ahead feed
  // the subtractions, one for each partition's carriers and one for the zone.
  assign time_ahead_next = load ? time_load_core : time_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      time_count <= 48'd2;
      for (int c = 0; c < COPIES; c++) begin
        time_ahead[c] <= 48'd1;
      end
      time_now <= '0;
      time_valid_ahead <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      time_count <= load ? time_load_step : time_count + 1'b1;
      for (int c = 0; c < COPIES; c++) begin
        time_ahead[c] <= time_ahead_next;
      end
      time_now <= time_ahead[COPIES-1];
      time_valid_ahead <= time_valid_ahead || load;
      time_valid <= time_valid_ahead;
    end
  end

  assign time_low = time_now[9:0];

  // sample frame and ramp tick
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_ahead <= '0;
      sample_tick <= '0;
      ramp_tick <= 1'b0;
    end else begin
      if (load || frame_ahead == 4'(FRAME_CYCLES - 1)) begin
        frame_ahead <= '0;
      end else begin
        frame_ahead <= frame_ahead + 1'b1;
      end
      sample_tick <= {PARTITIONS{load || frame_ahead == 4'(FRAME_CYCLES - 1)}};
      ramp_tick <= (time_ahead_next[14:0] & ramp_mask) == '0;
    end
  end

  // queue head into the staging register
  assign head_opcode = head_data[63:60];
  assign head_known = head_opcode == OPCODE_ADD || head_opcode == OPCODE_DROP || head_opcode == OPCODE_ZONE;
  assign take = head_valid && head_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !cfg_rst_n) begin
      staging_valid <= 1'b0;
      staging_settled <= 1'b0;
      head_ready <= 1'b0;
      bad_opcode_event <= 1'b0;
    end else begin
      bad_opcode_event <= take && !head_known;
      staging_settled <= staging_valid && !(|fill) && !load;
      if (take && head_known) begin
        staging_valid <= 1'b1;
        head_ready <= 1'b0;
      end else if (|fill) begin
        staging_valid <= 1'b0;
        head_ready <= 1'b1;
      end else begin
        head_ready <= !staging_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      staging_time <= head_data[TIME_WIDTH-1:0];
      for (int k = 0; k < TARGETS; k++) begin
        if (head_opcode == OPCODE_ZONE) begin
          staging_target[k] <= k == ZONE_TARGET;
        end else begin
          staging_target[k] <= k == 32'(head_data[55:52]);
        end
      end
      if (head_opcode == OPCODE_ZONE) begin
        staging_info <= head_data[49:48];
      end else begin
        staging_info <= {head_opcode == OPCODE_DROP, head_opcode == OPCODE_ADD};
      end
    end
  end

  // Timestamps are compared with the counter two cycles ahead and the results
  // registered, so that the commit register only selects flags. The subtraction
  // for lateness is split at bit 24 across the register: the low half gives its
  // borrow, the high half its sign for either borrow. Staging settles for a cycle
  // before it fills a slot, so its subtraction from time_count never predates a load.
  assign staging_equal = staging_time == time_ahead_next;

  always_ff @(posedge core_clk) begin
    staging_due <= staging_equal;
    staging_borrow <= staging_time[HALF-1:0] < time_count[HALF-1:0];
    staging_sign <= behind(staging_time[TIME_WIDTH-1:HALF], time_count[TIME_WIDTH-1:HALF], 1'b0);
    staging_sign_borrowed <= behind(staging_time[TIME_WIDTH-1:HALF], time_count[TIME_WIDTH-1:HALF], 1'b1);
  end

  assign staging_late = staging_borrow ? staging_sign_borrowed : staging_sign;

  // A front that stays is due by its flag. It is late only when a load of the
  // counter has left it behind, which the split subtraction finds a cycle later.
  always_comb begin
    for (int k = 0; k < TARGETS; k++) begin
      front_equal[k] = front_time[k] == time_ahead_next;
      back_equal[k] = back_time[k] == time_ahead_next;
      front_behind[k] = front_borrow[k] ? front_sign_borrowed[k] : front_sign[k];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < TARGETS; k++) begin
      front_borrow[k] <= front_time[k][HALF-1:0] < time_ahead[k / 4][HALF-1:0];
      front_sign[k] <= behind(front_time[k][TIME_WIDTH-1:HALF], time_ahead[k / 4][TIME_WIDTH-1:HALF], 1'b0);
      front_sign_borrowed[k] <= behind(front_time[k][TIME_WIDTH-1:HALF], time_ahead[k / 4][TIME_WIDTH-1:HALF], 1'b1);
      front_behind_valid[k] <= front_valid[k] && !commit[k] && !load;
    end
  end

  // pending slots, two for each target
  always_comb begin
    for (int k = 0; k < TARGETS; k++) begin
      fill[k] = staging_valid && staging_settled && staging_target[k] && !(front_valid[k] && back_valid[k]);
      back_fill[k] = front_valid[k] && fill[k] && !commit[k];
      if (commit[k] && back_valid[k]) begin
        front_valid_next[k] = 1'b1;
        front_time_next[k] = back_time[k];
        front_info_next[k] = back_info[k];
        front_due_next[k] = back_equal[k];
        due_next[k] = back_due[k];
        late_next[k] = back_late[k];
      end else if (commit[k] || !front_valid[k]) begin
        front_valid_next[k] = fill[k];
        front_time_next[k] = staging_time;
        front_info_next[k] = fill[k] ? staging_info : 2'b00;
        front_due_next[k] = staging_equal;
        due_next[k] = fill[k] && staging_due;
        late_next[k] = fill[k] && staging_late;
      end else begin
        front_valid_next[k] = 1'b1;
        front_time_next[k] = front_time[k];
        front_info_next[k] = front_info[k];
        front_due_next[k] = front_equal[k];
        due_next[k] = front_due[k];
        late_next[k] = front_behind[k] && front_behind_valid[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !cfg_rst_n) begin
      front_valid <= '0;
      back_valid <= '0;
    end else begin
      front_valid <= front_valid_next;
      for (int k = 0; k < TARGETS; k++) begin
        if (commit[k]) begin
          back_valid[k] <= 1'b0;
        end else if (back_fill[k]) begin
          back_valid[k] <= 1'b1;
        end
      end
    end
  end

  // A back slot is late when it was due in this cycle or before, since its fill
  // or the last load of the counter.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < TARGETS; k++) begin
      front_time[k] <= front_time_next[k];
      front_info[k] <= front_info_next[k];
      front_due[k] <= front_due_next[k];
      if (back_fill[k]) begin
        back_time[k] <= staging_time;
        back_info[k] <= staging_info;
        back_due[k] <= staging_equal;
      end else begin
        back_due[k] <= back_equal[k];
      end
      if (load) begin
        back_late[k] <= 1'b0;
      end else if (back_fill[k]) begin
        back_late[k] <= staging_late || staging_due;
      end else begin
        back_late[k] <= back_late[k] || back_due[k];
      end
    end
  end

  // commit registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !cfg_rst_n) begin
      commit_add <= '0;
      commit_drop <= '0;
      commit_zone <= 1'b0;
      commit_late <= '0;
      late_event <= 1'b0;
    end else begin
      for (int k = 0; k < ZONE_TARGET; k++) begin
        commit_add[k] <= time_valid_ahead && (due_next[k] || late_next[k]) && front_info_next[k][0];
        commit_drop[k] <= time_valid_ahead && (due_next[k] || late_next[k]) && front_info_next[k][1];
      end
      commit_zone <= time_valid_ahead && front_valid_next[ZONE_TARGET] && (due_next[ZONE_TARGET] || late_next[ZONE_TARGET]);
      commit_late <= {TARGETS{time_valid_ahead}} & front_valid_next & late_next & ~due_next;
      late_event <= |commit_late;
    end
  end

  assign commit = {commit_zone, commit_add | commit_drop};

  // carrier fronts for the prefetch
  always_comb begin
    for (int k = 0; k < ZONE_TARGET; k++) begin
      front_add[k] = front_info[k][0];
      front_drop[k] = front_info[k][1];
    end
  end

  // zone register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      zone <= '0;
    end else if (commit_zone) begin
      zone <= front_info[ZONE_TARGET];
    end
  end

  // sign of the high half of a difference, less the low half's borrow
  function automatic logic behind(input logic [HALF-1:0] time_high, input logic [HALF-1:0] counter_high, input logic borrow);
    logic [HALF-1:0] difference;
    difference = time_high - counter_high - HALF'(borrow);
    return difference[HALF-1];
  endfunction

endmodule
