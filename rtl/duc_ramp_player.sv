module duc_ramp_player
  import duc_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // scheduler
  input  logic                           ramp_tick,
  input  logic [3:0]                     commit_add,
  input  logic [3:0]                     commit_drop,
  input  logic [3:0]                     front_add,
  input  logic [3:0]                     front_drop,

  // register file
  input  logic                           access_request,
  input  logic                           access_write,
  input  logic [7:0]                     access_step,
  input  logic [63:0]                    access_write_data,
  output logic                           access_done,
  output logic [63:0]                    access_read_data,
  output logic [CARRIERS-1:0]            carrier_state,
  output logic                           ignored_event,

  // partition send registers
  output logic [CARRIERS*GAIN_WIDTH-1:0] gain,
  output logic [CARRIERS-1:0]            carrier_en,
  output logic [CARRIERS-1:0]            nco_sync
);

  typedef enum logic [1:0] {
    MODE_LOW,
    MODE_UP,
    MODE_HIGH,
    MODE_DOWN
  } mode_t;

  localparam logic [7:0] RISE_STEP = 8'd1;
  localparam logic [7:0] FALL_STEP = 8'd254;
  localparam int PREFETCH_CYCLES = 10;
  localparam int ACCESS_PATIENCE = 4;
  localparam int LANE_BITS = CARRIERS > 2 ? 2 : 1;

  mode_t                  mode [CARRIERS];
  logic [7:0]             step [CARRIERS];
  logic [GAIN_WIDTH-1:0]  gain_now [CARRIERS];
  logic [GAIN_WIDTH-1:0]  gain_previous [CARRIERS];
  logic [CARRIERS-1:0]    enabled;
  logic [CARRIERS-1:0]    sync;

  logic [CARRIERS-1:0]    start;
  logic [CARRIERS-1:0]    fall;
  logic [CARRIERS-1:0]    turn_down;
  logic [CARRIERS-1:0]    turn_up;
  logic [CARRIERS-1:0]    applied;
  logic [CARRIERS-1:0]    ignored;
  logic                   absent;
  logic [CARRIERS-1:0]    moving;
  logic [CARRIERS-1:0]    landing;

  logic [2*CARRIERS-3:0]  tick_delay;
  logic [CARRIERS-1:0]    slot;

  logic [3:0]             age [CARRIERS];
  logic [CARRIERS-1:0]    front_last;
  logic [CARRIERS-1:0]    ready;
  logic [GAIN_WIDTH-1:0]  start_gain [CARRIERS];
  logic [GAIN_WIDTH-1:0]  prefetch_gain [CARRIERS];
  logic [CARRIERS-1:0]    held_valid;
  logic [CARRIERS-1:0]    held_fall;
  logic                   want_rise;
  logic                   want_fall;
  logic                   flight_rise;
  logic                   flight_fall;
  logic                   store_rise;
  logic                   store_fall;
  logic                   prefetch_landing;

  logic                   ramp_issue;
  logic [LANE_BITS-1:0]   ramp_lane;
  logic                   rise_issue;
  logic                   fall_issue;
  logic                   access_issue;
  logic                   access_pending;
  logic [2:0]             access_wait;
  logic                   access_urgent;

  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic [63:0]            sram_read_data;
  logic [63:0]            read_data;
  logic [2:0]             stage_ramp;
  logic [2:0]             stage_prefetch;
  logic [2:0]             stage_access;
  logic [LANE_BITS-1:0]   stage_lane [3];
  logic [2:0]             stage_fall;

  // commits; an event for a lane that is not built is ignored
  always_comb begin
    absent = 1'b0;
    for (int l = CARRIERS; l < 4; l++) begin
      absent = absent || commit_add[l] || commit_drop[l];
    end
    for (int l = 0; l < CARRIERS; l++) begin
      start[l] = commit_add[l] && mode[l] == MODE_LOW;
      fall[l] = commit_drop[l] && mode[l] == MODE_HIGH;
      turn_down[l] = commit_drop[l] && mode[l] == MODE_UP;
      turn_up[l] = commit_add[l] && mode[l] == MODE_DOWN;
      applied[l] = start[l] || fall[l] || turn_down[l] || turn_up[l];
      ignored[l] = (commit_add[l] || commit_drop[l]) && !applied[l];
      moving[l] = mode[l] == MODE_UP || mode[l] == MODE_DOWN;
    end
  end

  // lane read slots, R + 2l
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tick_delay <= '0;
    end else begin
      tick_delay <= {tick_delay[2*CARRIERS-4:0], ramp_tick};
    end
  end

  always_comb begin
    slot[0] = ramp_tick;
    for (int l = 1; l < CARRIERS; l++) begin
      slot[l] = tick_delay[2*l-1];
    end
  end

  // prefetch of the step 1 and step 254 words
  always_comb begin
    want_rise = 1'b0;
    want_fall = 1'b0;
    for (int l = 0; l < CARRIERS; l++) begin
      want_rise = want_rise || (front_add[l] && !(held_valid[l] && !held_fall[l]));
      want_fall = want_fall || (front_drop[l] && !(held_valid[l] && held_fall[l]));
    end
    flight_rise = |(stage_prefetch & ~stage_fall);
    flight_fall = |(stage_prefetch & stage_fall);
  end

  // The SRAM serves ramp steps first, then prefetches, then register accesses. A
  // register access that has waited ACCESS_PATIENCE cycles goes ahead of the
  // prefetches to bound its wait, and PREFETCH_CYCLES allows for that.
  assign access_urgent = access_pending && access_wait == 3'(ACCESS_PATIENCE);

  always_comb begin
    ramp_issue = 1'b0;
    ramp_lane = '0;
    for (int l = 0; l < CARRIERS; l++) begin
      if (slot[l] && moving[l] && !applied[l]) begin
        ramp_issue = 1'b1;
        ramp_lane = LANE_BITS'(l);
      end
    end
    rise_issue = !ramp_issue && !access_urgent && want_rise && !flight_rise;
    fall_issue = !ramp_issue && !access_urgent && !rise_issue && want_fall && !flight_fall;
    access_issue = !ramp_issue && !rise_issue && !fall_issue && access_pending;
    store_rise = access_issue && access_write && access_step == RISE_STEP;
    store_fall = access_issue && access_write && access_step == FALL_STEP;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
      access_wait <= '0;
    end else if (access_request) begin
      access_pending <= 1'b1;
      access_wait <= '0;
    end else if (access_issue) begin
      access_pending <= 1'b0;
    end else if (access_pending && !access_urgent) begin
      access_wait <= access_wait + 1'b1;
    end
  end

  // address register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= ramp_issue || rise_issue || fall_issue || access_issue;
      sram_write <= access_issue && access_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ramp_issue) begin
      sram_address <= mode[ramp_lane] == MODE_UP ? step[ramp_lane] + 1'b1 : step[ramp_lane] - 1'b1;
    end else if (rise_issue) begin
      sram_address <= RISE_STEP;
    end else if (fall_issue) begin
      sram_address <= FALL_STEP;
    end else begin
      sram_address <= access_step;
    end
  end

  // The register file holds the write data until the access is done.
  duc_sram_256x64 u_sram (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (access_write_data),
    .read_data  (sram_read_data)
  );

  // A commit on a lane drops its ramp read in flight, and a store drops a
  // prefetch of the word that it writes.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_ramp <= '0;
      stage_prefetch <= '0;
      stage_access <= '0;
    end else begin
      stage_ramp[0] <= ramp_issue;
      stage_prefetch[0] <= rise_issue || fall_issue;
      stage_access[0] <= access_issue;
      for (int s = 1; s < 3; s++) begin
        stage_ramp[s] <= stage_ramp[s-1] && !applied[stage_lane[s-1]];
        stage_prefetch[s] <= stage_prefetch[s-1] && !(stage_fall[s-1] ? store_fall : store_rise);
        stage_access[s] <= stage_access[s-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stage_lane[0] <= ramp_lane;
    stage_fall[0] <= fall_issue;
    for (int s = 1; s < 3; s++) begin
      stage_lane[s] <= stage_lane[s-1];
      stage_fall[s] <= stage_fall[s-1];
    end
    if (stage_ramp[1] || stage_prefetch[1] || stage_access[1]) begin
      read_data <= sram_read_data;
    end
  end

  assign prefetch_landing = stage_prefetch[2] && !(stage_fall[2] ? store_fall : store_rise);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= '0;
    end else begin
      for (int l = 0; l < CARRIERS; l++) begin
        if ((store_rise && !held_fall[l]) || (store_fall && held_fall[l])) begin
          held_valid[l] <= 1'b0;
        end else if (prefetch_landing && (stage_fall[2] ? front_drop[l] : front_add[l])) begin
          held_valid[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < CARRIERS; l++) begin
      if (prefetch_landing && (stage_fall[2] ? front_drop[l] : front_add[l])) begin
        prefetch_gain[l] <= read_data[GAIN_WIDTH*l +: GAIN_WIDTH];
        held_fall[l] <= stage_fall[2];
      end
    end
  end

  // An add from low or a drop from high takes its step word only when it has been
  // the lane's next event for PREFETCH_CYCLES, the longest prefetch. Otherwise the
  // first step keeps the gain, which makes the outcome independent of arbitration.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      front_last <= '0;
      for (int l = 0; l < CARRIERS; l++) begin
        age[l] <= '0;
      end
    end else begin
      for (int l = 0; l < CARRIERS; l++) begin
        front_last[l] <= front_add[l] || front_drop[l];
        if (commit_add[l] || commit_drop[l]) begin
          age[l] <= '0;
        end else if ((front_add[l] || front_drop[l]) && !front_last[l]) begin
          age[l] <= 4'd1;
        end else if (age[l] != 4'(PREFETCH_CYCLES)) begin
          age[l] <= age[l] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < CARRIERS; l++) begin
      ready[l] = age[l] == 4'(PREFETCH_CYCLES) && front_last[l] && held_valid[l] && held_fall[l] == commit_drop[l];
      start_gain[l] = ready[l] ? prefetch_gain[l] : gain_now[l];
    end
  end

  // lane state
  always_comb begin
    for (int l = 0; l < CARRIERS; l++) begin
      landing[l] = stage_ramp[2] && stage_lane[2] == LANE_BITS'(l);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int l = 0; l < CARRIERS; l++) begin
        mode[l] <= MODE_LOW;
        step[l] <= '0;
        gain_now[l] <= '0;
        gain_previous[l] <= '0;
      end
      enabled <= '0;
      sync <= '0;
    end else begin
      for (int l = 0; l < CARRIERS; l++) begin
        sync[l] <= start[l];
        if (start[l]) begin
          mode[l] <= MODE_UP;
          step[l] <= RISE_STEP;
          gain_now[l] <= start_gain[l];
          gain_previous[l] <= gain_now[l];
          enabled[l] <= 1'b1;
        end else if (fall[l]) begin
          mode[l] <= MODE_DOWN;
          step[l] <= FALL_STEP;
          gain_now[l] <= start_gain[l];
          gain_previous[l] <= gain_now[l];
        end else if (turn_down[l]) begin
          mode[l] <= step[l] == 8'd1 ? MODE_LOW : MODE_DOWN;
          step[l] <= step[l] - 1'b1;
          gain_now[l] <= gain_previous[l];
          gain_previous[l] <= gain_now[l];
          enabled[l] <= step[l] != 8'd1;
        end else if (turn_up[l]) begin
          mode[l] <= step[l] == 8'd254 ? MODE_HIGH : MODE_UP;
          step[l] <= step[l] + 1'b1;
          gain_now[l] <= gain_previous[l];
          gain_previous[l] <= gain_now[l];
        end else if (landing[l] && mode[l] == MODE_UP) begin
          mode[l] <= step[l] == 8'd254 ? MODE_HIGH : MODE_UP;
          step[l] <= step[l] + 1'b1;
          gain_now[l] <= read_data[GAIN_WIDTH*l +: GAIN_WIDTH];
          gain_previous[l] <= gain_now[l];
        end else if (landing[l]) begin
          mode[l] <= step[l] == 8'd1 ? MODE_LOW : MODE_DOWN;
          step[l] <= step[l] - 1'b1;
          gain_now[l] <= read_data[GAIN_WIDTH*l +: GAIN_WIDTH];
          gain_previous[l] <= gain_now[l];
          enabled[l] <= step[l] != 8'd1;
        end
      end
    end
  end

  // register file side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_done <= 1'b0;
      ignored_event <= 1'b0;
    end else begin
      access_done <= stage_access[2];
      ignored_event <= |ignored || absent;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_access[2]) begin
      access_read_data <= read_data;
    end
  end

  assign carrier_state = enabled;

  // send registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gain <= '0;
      carrier_en <= '0;
      nco_sync <= '0;
    end else begin
      for (int l = 0; l < CARRIERS; l++) begin
        gain[GAIN_WIDTH*l +: GAIN_WIDTH] <= gain_now[l];
      end
      carrier_en <= enabled;
      nco_sync <= sync;
    end
  end

endmodule
