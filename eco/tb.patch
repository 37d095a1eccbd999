diff -ru a/tb/duc_tb.sv b/tb/duc_tb.sv
--- a/tb/duc_tb.sv
+++ b/tb/duc_tb.sv
@@ -234,12 +234,14 @@
   localparam int LINK_IDLE = 0;
   localparam int LINK_VECTORS = 1;
   localparam int LINK_RANDOM = 2;
+  localparam int LINK_CONSTANT = 3;
 
   int link_mode [4] = '{LINK_IDLE, LINK_IDLE, LINK_IDLE, LINK_IDLE};
   int link_start [4];
   int link_words [4];
   int link_gap [4] = '{0, 0, 0, 0};
   int link_valid_percent [4] = '{100, 100, 100, 100};
+  logic [127:0] link_constant [4];
   logic [128:0] link_memory [4 * LINK_WORDS];
 
   function automatic logic [127:0] random_word();
@@ -278,6 +280,10 @@
           end
           ing_data[n] = random_word();
         end
+        LINK_CONSTANT: begin
+          ing_valid[n] = 1;
+          ing_data[n] = link_constant[n];
+        end
         default: begin
           ing_valid[n] = 0;
           ing_data[n] = '0;
@@ -495,6 +501,350 @@
     end
   end
 
+  // ramp reference model
+  localparam int RAMP_LOW = 0;
+  localparam int RAMP_UP = 1;
+  localparam int RAMP_HIGH = 2;
+  localparam int RAMP_DOWN = 3;
+
+  // Lane registers reach the DAC through the carrier gain register (3), the
+  // carrier output (3), the partition sum (2), the top adder (11) and the
+  // equalizer center tap (5). The sum masks a lane three cycles later than
+  // its gain register.
+  localparam int LANE_GAIN_TO_DAC = 24;
+  localparam int LANE_ENABLE_TO_DAC = 21;
+  localparam int RAMP_SETTLE = 600;
+
+  logic [63:0] ramp_profile [4][256];
+  bit          model_start = 0;
+  bit          model_on = 0;
+  int          model_from = 0;
+  logic [47:0] model_counter = 0;
+  bit          model_drop = 0;
+  int          model_ticks = 0;
+  int          model_dropped = 0;
+  int          model_state [16];
+  int          model_step [16];
+  logic [15:0] model_gain [16];
+  logic [15:0] model_previous [16];
+  bit          model_enable [16];
+  int          model_restart [16];
+  int          apply_at [16];
+  logic [15:0] apply_gain [16];
+  bit          apply_enable [16];
+  logic [15:0] lane_gain [16];
+  bit          lane_enable [16];
+  logic [15:0] lane_gain_history [16][HISTORY];
+  bit          lane_enable_history [16][HISTORY];
+  int          enable_changed_at = 0;
+  logic [63:0] model_events [$];
+  int          mixed_i [16];
+  int          mixed_q [16];
+
+  // the first differences after each load are printed beyond the usual limit
+  int load_details = 0;
+
+  bit ramp_compare = 0;
+  int ramp_compared = 0;
+  int ramp_matches = 0;
+  int ramp_errors = 0;
+  int ramp_skipped = 0;
+
+  function automatic longint round_shift(longint value, int shift);
+    return (value + (longint'(1) << (shift - 1))) >>> shift;
+  endfunction
+
+  function automatic longint saturate(longint value, int width);
+    longint top;
+    top = (longint'(1) << (width - 1)) - 1;
+    if (value > top) begin
+      return top;
+    end
+    if (value < -top - 1) begin
+      return -top - 1;
+    end
+    return value;
+  endfunction
+
+  // NCO output of a fixed phase
+  function automatic void nco_output(input logic [31:0] phase, output int cosine, output int sine);
+    int turn;
+    int quadrant;
+    int x;
+    int y;
+    int z;
+    int x_next;
+    int c;
+    int s;
+    turn = (int'(phase[31:12]) + (1 << 17)) % (1 << 20);
+    quadrant = turn >> 18;
+    z = ((turn & 'h3FFFF) - (1 << 17)) * 8;
+    x = duc_coef_pkg::CORDIC_START;
+    y = 0;
+    for (int i = 0; i < duc_coef_pkg::CORDIC_STAGES; i++) begin
+      if (z >= 0) begin
+        x_next = x - (y >>> i);
+        y = y + (x >>> i);
+        z = z - duc_coef_pkg::CORDIC_ANGLE[i];
+      end else begin
+        x_next = x + (y >>> i);
+        y = y - (x >>> i);
+        z = z + duc_coef_pkg::CORDIC_ANGLE[i];
+      end
+      x = x_next;
+    end
+    c = int'(saturate(round_shift(x, 4), 16));
+    s = int'(saturate(round_shift(y, 4), 16));
+    c = c < -32767 ? -32767 : c;
+    s = s < -32767 ? -32767 : s;
+    case (quadrant)
+      0: begin cosine = c; sine = s; end
+      1: begin cosine = -s; sine = c; end
+      2: begin cosine = -c; sine = -s; end
+      default: begin cosine = s; sine = -c; end
+    endcase
+  endfunction
+
+  // mixer output of a settled carrier whose input and phase are constant
+  function automatic void set_mixed(int carrier, logic [31:0] sample, logic [31:0] phase);
+    int cosine;
+    int sine;
+    longint in_i;
+    longint in_q;
+    nco_output(phase, cosine, sine);
+    in_i = 4 * longint'($signed(sample[15:0]));
+    in_q = 4 * longint'($signed(sample[31:16]));
+    mixed_i[carrier] = int'(saturate(round_shift(in_i * cosine - in_q * sine, 15), 18));
+    mixed_q[carrier] = int'(saturate(round_shift(in_i * sine + in_q * cosine, 15), 18));
+  endfunction
+
+  function automatic logic [15:0] profile_gain(int carrier, int step);
+    return ramp_profile[carrier / 4][step][16 * (carrier % 4) +: 16];
+  endfunction
+
+  function automatic string ramp_state_name(int state);
+    case (state)
+      RAMP_LOW: return "low";
+      RAMP_UP: return "up";
+      RAMP_HIGH: return "high";
+      default: return "down";
+    endcase
+  endfunction
+
+  function automatic void model_reset();
+    for (int carrier = 0; carrier < 16; carrier++) begin
+      model_state[carrier] = RAMP_LOW;
+      model_step[carrier] = 0;
+      model_gain[carrier] = 0;
+      model_previous[carrier] = 0;
+      model_enable[carrier] = 0;
+      model_restart[carrier] = -RAMP_SETTLE;
+      apply_at[carrier] = -1;
+      lane_gain[carrier] = 0;
+      lane_enable[carrier] = 0;
+    end
+    model_events.delete();
+    model_drop = 0;
+  endfunction
+
+  function automatic void model_event(logic [3:0] opcode, int carrier, logic [47:0] stamp);
+    model_events.push_back(queue_entry(opcode, carrier, 0, stamp));
+  endfunction
+
+  function automatic bit model_ramping();
+    for (int carrier = 0; carrier < 16; carrier++) begin
+      if (model_state[carrier] == RAMP_UP || model_state[carrier] == RAMP_DOWN) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // lane registers take a change in the given cycle
+  function automatic void schedule(int carrier, int at);
+    if (apply_at[carrier] >= 0) begin
+      fail($sformatf("ramp model: carrier %0d changes again before its change of cycle %0d", carrier, apply_at[carrier]));
+    end
+    apply_at[carrier] = at;
+    apply_gain[carrier] = model_gain[carrier];
+    apply_enable[carrier] = model_enable[carrier];
+  endfunction
+
+  function automatic void model_tick();
+    for (int carrier = 0; carrier < 16; carrier++) begin
+      if (model_state[carrier] == RAMP_UP || model_state[carrier] == RAMP_DOWN) begin
+        model_step[carrier] += model_state[carrier] == RAMP_UP ? 1 : -1;
+        model_previous[carrier] = model_gain[carrier];
+        model_gain[carrier] = profile_gain(carrier, model_step[carrier]);
+        if (model_step[carrier] == 255) begin
+          model_state[carrier] = RAMP_HIGH;
+        end else if (model_step[carrier] == 0) begin
+          model_state[carrier] = RAMP_LOW;
+          model_enable[carrier] = 0;
+        end
+        schedule(carrier, cycle + 2 * (carrier % 4) + 3);
+      end
+    end
+  endfunction
+
+  function automatic void model_commit(logic [63:0] entry);
+    int carrier;
+    logic [15:0] swap;
+    carrier = int'(entry[55:52]);
+    if (!is_built(carrier)) begin
+      return;
+    end
+    if (entry[63:60] == OPCODE_ADD) begin
+      case (model_state[carrier])
+        RAMP_LOW: begin
+          model_state[carrier] = RAMP_UP;
+          model_step[carrier] = 1;
+          model_previous[carrier] = model_gain[carrier];
+          model_gain[carrier] = profile_gain(carrier, 1);
+          model_enable[carrier] = 1;
+          model_restart[carrier] = cycle;
+        end
+        RAMP_DOWN: begin
+          model_step[carrier]++;
+          swap = model_gain[carrier];
+          model_gain[carrier] = model_previous[carrier];
+          model_previous[carrier] = swap;
+          model_state[carrier] = model_step[carrier] == 255 ? RAMP_HIGH : RAMP_UP;
+        end
+        default: return;
+      endcase
+    end else if (entry[63:60] == OPCODE_DROP) begin
+      case (model_state[carrier])
+        RAMP_UP: begin
+          model_step[carrier]--;
+          swap = model_gain[carrier];
+          model_gain[carrier] = model_previous[carrier];
+          model_previous[carrier] = swap;
+          model_state[carrier] = RAMP_DOWN;
+          if (model_step[carrier] == 0) begin
+            model_state[carrier] = RAMP_LOW;
+            model_enable[carrier] = 0;
+          end
+        end
+        RAMP_HIGH: begin
+          model_step[carrier] = 254;
+          model_previous[carrier] = model_gain[carrier];
+          model_gain[carrier] = profile_gain(carrier, 254);
+          model_state[carrier] = RAMP_DOWN;
+        end
+        default: return;
+      endcase
+    end else begin
+      return;
+    end
+    schedule(carrier, cycle + 1);
+  endfunction
+
+  // expected DAC sample from the lane registers of earlier cycles
+  function automatic void model_dac(int at, output logic [15:0] expected_i, output logic [15:0] expected_q,
+                                    output bit settled);
+    longint sum_i;
+    longint sum_q;
+    int enable_slot;
+    int gain_slot;
+    sum_i = 0;
+    sum_q = 0;
+    settled = 1;
+    enable_slot = (at - LANE_ENABLE_TO_DAC) % HISTORY;
+    gain_slot = (at - LANE_GAIN_TO_DAC) % HISTORY;
+    for (int carrier = 0; carrier < 16; carrier++) begin
+      if (lane_enable_history[carrier][enable_slot]) begin
+        if (at - LANE_GAIN_TO_DAC - model_restart[carrier] < RAMP_SETTLE) begin
+          settled = 0;
+        end
+        sum_i += round_shift(longint'(mixed_i[carrier]) * longint'(lane_gain_history[carrier][gain_slot]), 16);
+        sum_q += round_shift(longint'(mixed_q[carrier]) * longint'(lane_gain_history[carrier][gain_slot]), 16);
+      end
+    end
+    expected_i = 16'(saturate(round_shift(sum_i, 4), 16));
+    expected_q = 16'(saturate(round_shift(sum_q, 4), 16));
+  endfunction
+
+  always @(negedge core_clk) begin
+    int mask;
+    int slot;
+    logic [15:0] expected_i;
+    logic [15:0] expected_q;
+    bit settled;
+
+    // the model starts at the load that model_start waits for
+    if (!model_on && model_start && time_valid && cycle == load_cycle) begin
+      model_on = 1;
+      model_from = cycle;
+      model_reset();
+    end
+    if (model_on) begin
+      // lane registers
+      for (int carrier = 0; carrier < 16; carrier++) begin
+        if (apply_at[carrier] == cycle) begin
+          if (lane_enable[carrier] != apply_enable[carrier]) begin
+            enable_changed_at = cycle;
+          end
+          lane_gain[carrier] = apply_gain[carrier];
+          lane_enable[carrier] = apply_enable[carrier];
+          apply_at[carrier] = -1;
+        end
+        slot = cycle % HISTORY;
+        lane_gain_history[carrier][slot] = lane_gain[carrier];
+        lane_enable_history[carrier][slot] = lane_enable[carrier];
+      end
+
+      // time base, where every load drops the first tick of its count
+      if (time_valid && cycle == load_cycle) begin
+        model_counter = time_load;
+        model_drop = 1;
+      end else begin
+        model_counter += 1;
+      end
+      mask = (1 << (ramp_shift < 3 ? 3 : ramp_shift)) - 1;
+      if ((int'(model_counter) & mask) == 0) begin
+        if (model_drop) begin
+          model_drop = 0;
+          model_dropped++;
+        end else begin
+          model_ticks++;
+          model_tick();
+        end
+      end
+
+      // commits
+      for (int k = 0; k < model_events.size(); k++) begin
+        if (model_events[k][47:0] == model_counter) begin
+          model_commit(model_events[k]);
+          model_events.delete(k);
+          k--;
+        end
+      end
+
+      // DAC against the model
+      if (ramp_compare && cycle - LANE_GAIN_TO_DAC >= model_from) begin
+        model_dac(cycle, expected_i, expected_q, settled);
+        if (!settled) begin
+          ramp_skipped++;
+        end else begin
+          ramp_compared++;
+          if (dac_i == expected_i && dac_q == expected_q) begin
+            ramp_matches++;
+          end else begin
+            ramp_errors++;
+            load_details++;
+            if (ramp_errors <= DETAIL_LIMIT || load_details <= 2) begin
+              fail($sformatf("DAC I %0d Q %0d, the ramp model gives I %0d Q %0d (counter 0x%012h)",
+                             $signed(dac_i), $signed(dac_q), $signed(expected_i), $signed(expected_q), model_counter));
+            end else begin
+              errors++;
+            end
+          end
+        end
+      end
+    end
+  end
+
   // waiting
   task automatic wait_cycles(input int count);
     repeat (count) @(posedge core_clk);
@@ -1148,7 +1498,7 @@
     int level;
     int seen_at;
 
-    watchdog_cycles = 20000;
+    watchdog_cycles = 45000;
     ovr_mode = 1;
     power_up();
     links_random();
@@ -1265,6 +1615,9 @@
     if (status[STATUS_LATE] || status[STATUS_IGNORED] || status[STATUS_BAD_OPCODE] || status[STATUS_PUSH_ERROR]) begin
       fail($sformatf("STATUS 0x%08h: an event flag is set", status));
     end
+
+    queue_level_core_reset();
+    commands_core_reset();
   endtask
 
   // push until taken, counting refusals
@@ -1669,6 +2022,7 @@
       sweep_points = 12;
     end
     power_up();
+    check_power_up_state();
     links_random();
     configure_block(16'h4000);
     restart_time();
@@ -1693,6 +2047,180 @@
     // each cycle of a FIFO word crossing, under the reset of either side
     sweep_word(RESET_ING, 6);
     sweep_word(RESET_CORE, 6);
+
+    // commands in the first cycle that the slave accepts after each reset
+    for (int which = 0; which < 5; which++) begin
+      for (int kind = 0; kind < 5; kind++) begin
+        first_access(which, kind);
+      end
+    end
+  endtask
+
+  // registers that nothing may have set at power-up
+  task automatic check_power_up_state();
+    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after power-up");
+    expect_register(REG_CONTROL, 32'h0000_0300, 32'hFFFF_FFFF, "CONTROL after power-up");
+    expect_register(REG_CAPTURE_CONTROL, 32'h0, 32'hFFFF_FFFF, "CAPTURE_CONTROL after power-up");
+    expect_register(REG_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS after power-up");
+    expect_register(REG_QUEUE_LEVEL, 32'h0, 32'hFFFF_FFFF, "QUEUE_LEVEL after power-up");
+    expect_register(REG_CARRIER_STATE, 32'h0, 32'hFFFF_FFFF, "CARRIER_STATE after power-up");
+  endtask
+
+  // accesses that the core side takes as commands
+  localparam int ACCESS_RAMP_WRITE = 0;
+  localparam int ACCESS_RAMP_READ = 1;
+  localparam int ACCESS_ARM = 2;
+  localparam int ACCESS_CAPTURE_ARM = 3;
+  localparam int ACCESS_CAPTURE_READ = 4;
+
+  function automatic string access_name(int kind);
+    case (kind)
+      ACCESS_RAMP_WRITE: return "ramp write";
+      ACCESS_RAMP_READ: return "ramp read";
+      ACCESS_ARM: return "ARM write";
+      ACCESS_CAPTURE_ARM: return "capture arm";
+      default: return "capture read";
+    endcase
+  endfunction
+
+  // The access is presented before the slave can take it, so the slave takes
+  // it in the first cycle in which it accepts one after the reset.
+  task automatic first_access(input int which, input int kind);
+    string label;
+    logic [63:0] word;
+    logic [31:0] data;
+    logic [31:0] again;
+    logic [31:0] status;
+    logic [1:0] response;
+    int step;
+    int released_at;
+    int handshake_at;
+    bit core;
+    bit cfg;
+
+    core = which == 0 || which >= 3;
+    cfg = which == 1 || which >= 3;
+    case (which)
+      2: label = reset_name(RESET_ING);
+      3: label = "every reset";
+      4: label = "cfg_rst_n released inside core_rst_n";
+      default: label = reset_name(which);
+    endcase
+    label = $sformatf("%s after %s", access_name(kind), label);
+    step = 100 + 8 * which + kind;
+    word = {$urandom, $urandom};
+    case (kind)
+      ACCESS_RAMP_WRITE: write_register(ramp_address(2, step, 0), word[31:0]);
+      ACCESS_RAMP_READ: write_ramp_step(2, step, word);
+      default: ;
+    endcase
+
+    case (which)
+      0: pulse_reset(RESET_CORE, CORE_RESET_CYCLES);
+      1: pulse_reset(RESET_CFG, CFG_RESET_CYCLES);
+      2: pulse_reset(RESET_ING, ING_RESET_CYCLES);
+      4: begin
+        set_reset(RESET_CFG, 0);
+        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk_out);
+        #(random_phase());
+        set_reset(RESET_CORE, 0);
+        wait_cycles(8);
+        #(random_phase());
+        set_reset(RESET_CFG, 1);
+        wait_cycles(CORE_RESET_CYCLES - 8);
+        #(random_phase());
+        set_reset(RESET_CORE, 1);
+      end
+      default: begin
+        fork
+          pulse_reset(RESET_CORE, CORE_RESET_CYCLES);
+          pulse_reset(RESET_CFG, CFG_RESET_CYCLES);
+          pulse_reset(RESET_ING, ING_RESET_CYCLES);
+          pulse_reset(RESET_ING + 1, ING_RESET_CYCLES);
+          pulse_reset(RESET_ING + 2, ING_RESET_CYCLES);
+          pulse_reset(RESET_ING + 3, ING_RESET_CYCLES);
+        join
+      end
+    endcase
+    if (core) begin
+      time_valid = 0;
+    end
+
+    // cfg_clk is stopped or the slave holds its ready signals low
+    released_at = cfg_edges;
+    handshake_at = 0;
+    axi.align = which == 2;
+    fork
+      begin
+        case (kind)
+          ACCESS_RAMP_WRITE: axi.write(ramp_address(2, step, 1), word[63:32], 4'hF, response);
+          ACCESS_RAMP_READ: axi.read(ramp_address(2, step, 1), data, response);
+          ACCESS_ARM: axi.write(REG_CONTROL, 32'(ramp_shift << 8) | 32'h1, 4'hF, response);
+          ACCESS_CAPTURE_ARM: axi.write(REG_CAPTURE_CONTROL, 32'(8 << 16) | 32'h1, 4'hF, response);
+          default: axi.read(CAPTURE_BASE + 16'(4 * step), data, response);
+        endcase
+      end
+      while (handshake_at == 0) begin
+        @(negedge cfg_clk_out);
+        if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
+          handshake_at = cfg_edges - released_at;
+        end
+      end
+    join
+    $display("FIRST %s: taken at cfg_clk_out edge %0d after the release, response %0d", label, handshake_at, response);
+    if (response != OKAY) begin
+      fail($sformatf("%s: response %0d, expected OKAY", label, response));
+    end
+
+    // the command took effect as at any later time
+    case (kind)
+      ACCESS_RAMP_WRITE: begin
+        expect_register(ramp_address(2, step, 1), word[63:32], 32'hFFFF_FFFF, label);
+        // a configuration reset may lose the held low half
+        if (!cfg) begin
+          expect_register(ramp_address(2, step, 0), word[31:0], 32'hFFFF_FFFF, label);
+        end
+      end
+      ACCESS_RAMP_READ: begin
+        if (data != word[63:32]) begin
+          fail($sformatf("%s: read 0x%08h, the high half holds 0x%08h", label, data, word[63:32]));
+        end
+      end
+      ACCESS_ARM: begin
+        read_status(status);
+        if (!status[STATUS_ARMED]) begin
+          fail($sformatf("%s: STATUS 0x%08h, expected ARMED", label, status));
+        end
+        next_base += 48'h0000_0001_0000;
+        write_register(REG_TIME_LOAD_LO, next_base[31:0]);
+        write_register(REG_TIME_LOAD_HI, {16'h0000, next_base[47:32]});
+        sysref_at(next_load_cycle(0), next_base);
+        wait_until_cycle(load_cycle + 2);
+        check_time();
+      end
+      ACCESS_CAPTURE_ARM: begin
+        expect_register(REG_CAPTURE_STATUS, 32'h1, 32'h0000_0007, {label, ": CAPTURE_STATUS"});
+        // a peak threshold of 0 flags every sample
+        ovr_mode = 0;
+        write_register(REG_OVR_PEAK_THRESHOLD, 32'h0);
+        write_register(REG_OVR_CONTROL, 32'h1);
+        wait_cycles(40);
+        expect_register(REG_CAPTURE_STATUS, 32'h6, 32'h0000_0007, {label, ": CAPTURE_STATUS after a flag"});
+        write_register(REG_OVR_CONTROL, 32'h0);
+        wait_cycles(12);
+        clear_status(32'h1 << STATUS_OVR_PEAK);
+        ovr_mode = 1;
+      end
+      default: begin
+        read_register(CAPTURE_BASE + 16'(4 * step), again);
+        if (data != again) begin
+          fail($sformatf("%s: read 0x%08h, a later read 0x%08h", label, data, again));
+        end
+      end
+    endcase
+    if (cfg && kind != ACCESS_ARM) begin
+      write_register(REG_CONTROL, 32'(ramp_shift << 8));
+    end
   endtask
 
   // The reset is asserted the given number of core cycles after the QUEUE_HI
@@ -1828,6 +2356,146 @@
     end
   endtask
 
+  // QUEUE_LEVEL from the first cfg_clk_out cycles after a core reset that
+  // found the read pointer away from zero. The queue is empty, so every read
+  // returns 0.
+  task automatic queue_level_core_reset();
+    logic [47:0] stamp;
+    logic [31:0] data;
+    logic [1:0] response;
+    int level;
+    int entries;
+    int released_at;
+    int handshake_at;
+
+    for (int round = 0; round < 4; round++) begin
+      restart_time();
+      entries = 1 + 3 * round;
+      stamp = counter_now() + 48'd800;
+      for (int k = 0; k < entries; k++) begin
+        push_expect(queue_entry(OPCODE_ZONE, 0, k % 4, stamp + 48'(130 * k)), OKAY);
+      end
+      wait_until_counter(stamp + 48'(130 * entries) + 48'd40);
+      read_queue_level(level);
+      if (level != 0) begin
+        fail($sformatf("QUEUE_LEVEL %0d after %0d entries played, expected 0", level, entries));
+      end
+
+      // the read is presented right after cfg_clk_out edge round of the release
+      pulse_reset(RESET_CORE, CORE_RESET_CYCLES);
+      time_valid = 0;
+      released_at = cfg_edges;
+      handshake_at = 0;
+      repeat (round) @(posedge cfg_clk_out);
+      axi.align = 0;
+      fork
+        axi.read(REG_QUEUE_LEVEL, data, response);
+        while (handshake_at == 0) begin
+          @(negedge cfg_clk_out);
+          if (s_axi_arvalid && s_axi_arready) begin
+            handshake_at = cfg_edges - released_at;
+          end
+        end
+      join
+      $display("QUEUE_LEVEL after core_rst_n, %0d entries played before: 0x%08h, response %0d, taken at cfg_clk_out edge %0d",
+               entries, data, response, handshake_at);
+      if (response != OKAY || data != 0) begin
+        fail($sformatf("QUEUE_LEVEL read taken at cfg_clk_out edge %0d after a core reset answered %0d with 0x%08h, expected OKAY and 0",
+                       handshake_at, response, data));
+      end
+    end
+  endtask
+
+  // A ramp write, a ramp read and a capture read with a core reset asserted
+  // in each core cycle from the start of the access to its response. The
+  // slave answers each after the release, and an OKAY answer means that the
+  // access was carried out.
+  task automatic sweep_command(input int kind, input int points);
+    logic [63:0] word;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] response;
+    int step;
+    int index;
+    int start;
+    bit good;
+
+    for (int delay = 0; delay < points; delay++) begin
+      step = 2 + delay;
+      index = 37 * delay + 5;
+      word = {$urandom, $urandom};
+      case (kind)
+        ACCESS_RAMP_WRITE: write_register(ramp_address(1, step, 0), word[31:0]);
+        ACCESS_RAMP_READ: write_ramp_step(1, step, word);
+        default: read_register(CAPTURE_BASE + 16'(4 * index), expected);
+      endcase
+      axi.drive_point();
+      start = cycle;
+      fork
+        case (kind)
+          ACCESS_RAMP_WRITE: axi.write(ramp_address(1, step, 1), word[63:32], 4'hF, response);
+          ACCESS_RAMP_READ: axi.read(ramp_address(1, step, 1), data, response);
+          default: axi.read(CAPTURE_BASE + 16'(4 * index), data, response);
+        endcase
+        begin
+          wait_until_cycle(start + delay);
+          #(random_phase());
+          pulse_reset(RESET_CORE, CORE_RESET_CYCLES);
+        end
+      join
+      time_valid = 0;
+      good = response == SLVERR;
+      if (response == OKAY) begin
+        case (kind)
+          ACCESS_RAMP_WRITE: begin
+            read_register(ramp_address(1, step, 0), data);
+            read_register(ramp_address(1, step, 1), expected);
+            good = data == word[31:0] && expected == word[63:32];
+          end
+          ACCESS_RAMP_READ: good = data == word[63:32];
+          default: good = data == expected;
+        endcase
+      end
+      if (good) begin
+        $display("SWEEP %s core_rst_n +%0d: answered %0d", access_name(kind), delay, response);
+      end else begin
+        $display("SWEEP %s core_rst_n +%0d: answered %0d and not carried out", access_name(kind), delay, response);
+      end
+      if (response != OKAY && response != SLVERR) begin
+        fail($sformatf("%s swept by core_rst_n at +%0d answered %0d", access_name(kind), delay, response));
+      end else if (!good) begin
+        fail($sformatf("%s swept by core_rst_n at +%0d answered OKAY and not carried out", access_name(kind), delay));
+      end
+    end
+  endtask
+
+  task automatic commands_core_reset();
+    int seen_at;
+
+    restart_time();
+    add_carrier(0, counter_now() + 200);
+    add_carrier(5, counter_now() + 200);
+    wait_until_counter(counter_now() + 220);
+    wait_dac_active(300, "carriers 0 and 5", seen_at);
+    wait_cycles(400);
+
+    // a ring of samples that are not 0, frozen; a peak threshold of 0 flags every sample
+    ovr_mode = 0;
+    write_register(REG_OVR_PEAK_THRESHOLD, 32'h0);
+    write_register(REG_CAPTURE_CONTROL, 32'(1023 << 16) | 32'h1);
+    write_register(REG_OVR_CONTROL, 32'h1);
+    wait_cycles(1200);
+    write_register(REG_OVR_CONTROL, 32'h0);
+    wait_cycles(12);
+    expect_register(REG_CAPTURE_STATUS, 32'h6, 32'h0000_0007, "CAPTURE_STATUS after the capture");
+    clear_status(32'h1 << STATUS_OVR_PEAK);
+    ovr_mode = 1;
+
+    sweep_command(ACCESS_RAMP_WRITE, 14);
+    sweep_command(ACCESS_RAMP_READ, 14);
+    sweep_command(ACCESS_CAPTURE_READ, 14);
+  endtask
+
   // register map
   task automatic expect_slverr_read(input logic [15:0] address, input string label);
     logic [31:0] data;
@@ -2589,6 +3257,333 @@
     set_overrange(0, 0, 4, peak_level, power_level);
   endtask
 
+  // time base loads while carriers ramp
+  function automatic logic [15:0] lane_mask();
+    logic [15:0] mask;
+    for (int carrier = 0; carrier < 16; carrier++) begin
+      mask[carrier] = lane_enable[carrier];
+    end
+    return mask;
+  endfunction
+
+  // every step of partitions 0 and 1 has its own gain in each lane, step 0 none
+  task automatic write_ramp_profiles();
+    logic [63:0] word;
+    for (int partition = 0; partition < 2; partition++) begin
+      for (int step = 0; step < 256; step++) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          word[16 * lane +: 16] = step == 0 ? 16'h0 : 16'(step * 256 - 1 - 37 * lane - 11 * partition);
+        end
+        write_ramp_step(partition, step, word);
+        ramp_profile[partition][step] = word;
+      end
+    end
+  endtask
+
+  // center tap alone, the DAC showing the top sum rounded by four bits
+  task automatic equalizer_pass_through(input int set);
+    for (int word = 0; word < 13; word++) begin
+      if (word == 6 || word == 7) continue;
+      write_register(eq_address(set, word), word == 5 ? 32'h0000_4000 : 32'h0);
+    end
+  endtask
+
+  // constant samples at fixed NCO phases
+  task automatic constant_carriers();
+    logic [31:0] sample;
+    logic [31:0] phase;
+    for (int carrier = 0; carrier < 16; carrier++) begin
+      sample = {16'(-16'sd2304 + 16'sd1700 * 16'(carrier % 5)), 16'(16'sd11264 - 16'sd2900 * 16'(carrier % 7))};
+      phase = 32'h1234_5678 * 32'(carrier + 1);
+      link_constant[carrier / 4][32 * (carrier % 4) +: 32] = sample;
+      if (is_built(carrier)) begin
+        write_register(nco_freq_address(carrier), 32'h0);
+        write_register(nco_phase_address(carrier), phase);
+        set_mixed(carrier, sample, phase);
+      end
+    end
+    for (int n = 0; n < 4; n++) begin
+      link_mode[n] = LINK_CONSTANT;
+    end
+  endtask
+
+  // CARRIER_STATE against the lane enables, where they stood still around the read
+  int state_checks = 0;
+  int state_errors = 0;
+
+  task automatic check_state_model(input string label);
+    int start;
+    logic [15:0] expected;
+    logic [15:0] state;
+    start = cycle;
+    expected = lane_mask();
+    read_carrier_state(state);
+    if (enable_changed_at + 16 <= start) begin
+      state_checks++;
+      if (state != expected) begin
+        state_errors++;
+        load_details++;
+        if (state_errors <= DETAIL_LIMIT || load_details <= 2) begin
+          fail($sformatf("%s: CARRIER_STATE 0x%04h, the ramp model has 0x%04h", label, state, expected));
+        end else begin
+          errors++;
+        end
+      end
+    end
+  endtask
+
+  // differences found from one load to the next, printed for the first
+  int load_errors_mark = 0;
+  string load_label = "";
+
+  function automatic void report_load(string next_label);
+    if (load_label != "") begin
+      $display("LOAD %s: %0d DAC samples and CARRIER_STATE reads differ from the model after it",
+               load_label, ramp_errors + state_errors - load_errors_mark);
+    end
+    load_errors_mark = ramp_errors + state_errors;
+    load_label = next_label;
+    load_details = 0;
+  endfunction
+
+  task automatic follow_model(input int end_cycle, input string label);
+    while (cycle < end_cycle) begin
+      check_state_model(label);
+    end
+  endtask
+
+  function automatic int tick_period();
+    return 1 << (ramp_shift < 3 ? 3 : ramp_shift);
+  endfunction
+
+  // TIME_LOAD well ahead of the count, with the given low bits
+  function automatic logic [47:0] load_value(int low_bits);
+    return ((counter_now() + 48'h0001_0000) & ~48'hFFF) | 48'(low_bits);
+  endfunction
+
+  // A load a whole number of frames after the last one keeps sample_tick in
+  // step, as a periodic SYSREF does. Of those cycles the first with the old
+  // count the given number of cycles past a tick is taken.
+  function automatic int load_target(int earliest, int phase);
+    int target;
+    target = load_cycle + 12 * ((earliest - load_cycle) / 12 + 1);
+    for (int k = 0; k < 8; k++) begin
+      if ((int'(counter_at(target)) & (tick_period() - 1)) == phase) begin
+        return target;
+      end
+      target += 12;
+    end
+    fail($sformatf("no load cycle in step with the frame is %0d cycles past a tick", phase));
+    return target;
+  endfunction
+
+  task automatic load_at_phase(input int phase, input int low_bits, input string label);
+    logic [47:0] value;
+    int target;
+    value = load_value(low_bits);
+    write_register(REG_TIME_LOAD_LO, value[31:0]);
+    write_register(REG_TIME_LOAD_HI, {16'h0000, value[47:32]});
+    write_register(REG_CONTROL, 32'(ramp_shift << 8) | 32'h1);
+    target = load_target(cycle + 20, phase);
+    sysref_at(target, value);
+    report_load(label);
+    $display("LOAD %s: TIME_LOAD 0x%012h in cycle %0d, %0d cycles after a tick of the old count",
+             label, value, target, phase);
+    wait_until_cycle(target + 2);
+    check_time();
+  endtask
+
+  // Carrier 1 reverses at step 2 and ends its ramp at the next tick. The load
+  // comes one cycle after that tick, with the new count on a tick, so the
+  // lane ends in low and must stay there.
+  task automatic load_after_last_tick();
+    logic [47:0] stamp;
+    logic [47:0] value;
+    logic [15:0] state;
+    int target;
+
+    target = load_target(cycle + 400, 1);
+    stamp = counter_at(target) - 10;
+    add_carrier(1, stamp);
+    drop_carrier(1, stamp + 8);
+    model_event(OPCODE_ADD, 1, stamp);
+    model_event(OPCODE_DROP, 1, stamp + 8);
+    value = load_value(0);
+    write_register(REG_TIME_LOAD_LO, value[31:0]);
+    write_register(REG_TIME_LOAD_HI, {16'h0000, value[47:32]});
+    write_register(REG_CONTROL, 32'(ramp_shift << 8) | 32'h1);
+    sysref_at(target, value);
+    report_load("carrier 1 at step 1 down");
+    $display("LOAD carrier 1 at step 1 down: add at 0x%012h, drop 8 cycles later, last tick at 0x%012h, load in cycle %0d",
+             stamp, stamp + 9, target);
+    wait_until_cycle(target + 40);
+    read_carrier_state(state);
+    if (state != 0) begin
+      fail($sformatf("carrier 1 after its ramp ended at a load: CARRIER_STATE 0x%04h 40 cycles later, expected 0", state));
+    end
+    check_time();
+
+    // a ramp from step 255 would take 255 ticks
+    quiet_check = 1;
+    follow_model(target + 256 * tick_period() + 100, "carrier 1 after its ramp ended at a load");
+    quiet_check = 0;
+    if (model_state[1] != RAMP_LOW) begin
+      fail($sformatf("ramp model: carrier 1 %s at step %0d, expected low", ramp_state_name(model_state[1]), model_step[1]));
+    end
+  endtask
+
+  function automatic string ramp_steps();
+    string text;
+    text = "";
+    foreach (ramp_carriers[k]) begin
+      text = {text, $sformatf(" %0d:%0d %s", ramp_carriers[k], model_step[ramp_carriers[k]],
+                              ramp_state_name(model_state[ramp_carriers[k]]))};
+    end
+    return text;
+  endfunction
+
+  int ramp_carriers [4] = '{0, 1, 4, 5};
+
+  // Phases are cycles after the old count's tick, low bits those of
+  // TIME_LOAD. Each load's low bits fix the phases that the next can reach.
+  // Pairs 1:6, 2:7, 3:0, 1:0, 2:0 and 1:7 put the new count's first tick
+  // within three cycles of the old count's last.
+  int sweep_phase [2][10] = '{'{0, 1, 2, 3, 4, 5, 6, 7, -1, -1}, '{4, 1, 0, 2, 4, 5, 3, 7, 6, 1}};
+  int sweep_low_bits [2][10] = '{'{1, 6, 7, 0, 5, 2, 3, 4, -1, -1}, '{1, 0, 2, 0, 5, 3, 7, 6, 5, 7}};
+
+  // Lanes 0 and 1 of partitions 0 and 1 ramp up together, then one lane of
+  // each partition reverses. Every lane reverses again between the sweeps.
+  task automatic load_phase_sweep();
+    logic [47:0] stamp;
+    int timeout;
+
+    stamp = ((counter_now() + 300) & ~48'h7) | 48'h4;
+    foreach (ramp_carriers[k]) begin
+      add_carrier(ramp_carriers[k], stamp);
+      model_event(OPCODE_ADD, ramp_carriers[k], stamp);
+    end
+    // lane 0 commits 6 and lane 1 commits 7 cycles after a tick, clear of their ramp reads
+    drop_carrier(4, stamp + 1074);
+    model_event(OPCODE_DROP, 4, stamp + 1074);
+    drop_carrier(1, stamp + 1075);
+    model_event(OPCODE_DROP, 1, stamp + 1075);
+    follow_model(cycle_of(stamp + 1100), "ramps before the loads");
+    $display("LOAD ramps before the sweeps:%s", ramp_steps());
+
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        stamp = ((counter_now() + 250) & ~48'h7) | 48'h6;
+        drop_carrier(0, stamp);
+        model_event(OPCODE_DROP, 0, stamp);
+        add_carrier(4, stamp);
+        model_event(OPCODE_ADD, 4, stamp);
+        add_carrier(1, stamp + 1);
+        model_event(OPCODE_ADD, 1, stamp + 1);
+        drop_carrier(5, stamp + 1);
+        model_event(OPCODE_DROP, 5, stamp + 1);
+        follow_model(cycle_of(stamp + 30), "reversals between the sweeps");
+        $display("LOAD ramps after the reversals:%s", ramp_steps());
+      end
+      for (int k = 0; k < 10 && sweep_phase[round][k] >= 0; k++) begin
+        load_at_phase(sweep_phase[round][k], sweep_low_bits[round][k],
+                      $sformatf("sweep %0d phase %0d low bits %0d", round, sweep_phase[round][k], sweep_low_bits[round][k]));
+        $display("LOAD steps:%s", ramp_steps());
+      end
+      if (!model_ramping()) begin
+        fail($sformatf("ramp model: no lane ramps at the end of sweep %0d", round));
+      end
+    end
+
+    // ended ramps stay ended across a load
+    timeout = cycle + 4000;
+    while (model_ramping() && cycle < timeout) begin
+      check_state_model("ramps after the loads");
+    end
+    if (model_ramping()) begin
+      fail("ramp model: ramps still running 4000 cycles after the loads");
+    end
+    load_at_phase(3, 0, "after the ramps ended");
+    follow_model(cycle + 300, "after the ramps ended");
+    if (lane_mask() != 16'h0012) begin
+      fail($sformatf("ramp model: carriers 0x%04h enabled after the ramps, expected 0x0012", lane_mask()));
+    end
+  endtask
+
+  // A second load before the first one's dropped tick drops one tick only.
+  task automatic second_load_before_drop();
+    logic [47:0] stamp;
+    logic [47:0] value;
+    int first_load;
+    int second_load;
+    int dropped;
+
+    ramp_shift = 5;
+    write_register(REG_CONTROL, 32'(ramp_shift << 8));
+    wait_cycles(16);
+    stamp = ((counter_now() + 200) & ~48'h1F) | 48'h10;
+    drop_carrier(1, stamp);
+    model_event(OPCODE_DROP, 1, stamp);
+    drop_carrier(4, stamp);
+    model_event(OPCODE_DROP, 4, stamp);
+    add_carrier(0, stamp);
+    model_event(OPCODE_ADD, 0, stamp);
+    add_carrier(5, stamp);
+    model_event(OPCODE_ADD, 5, stamp);
+    follow_model(cycle_of(stamp) + RAMP_SETTLE + 200, "ramps at RAMP_SHIFT 5");
+
+    // the first load's count has its first tick 31 cycles after the load
+    value = load_value(1);
+    write_register(REG_TIME_LOAD_LO, value[31:0]);
+    write_register(REG_TIME_LOAD_HI, {16'h0000, value[47:32]});
+    write_register(REG_CONTROL, 32'(ramp_shift << 8) | 32'h1);
+    first_load = load_target(cycle + 20, 20);
+    sysref_at(first_load, value);
+    dropped = model_dropped;
+    write_register(REG_CONTROL, 32'(ramp_shift << 8) | 32'h1);
+    second_load = first_load + 24;
+    if (cycle + 4 > second_load) begin
+      fail($sformatf("the second load cannot come by cycle %0d, before the first load's dropped tick", second_load));
+    end
+    sysref_at(second_load, value);
+    report_load("two loads");
+    $display("LOAD two loads of TIME_LOAD 0x%012h in cycles %0d and %0d, the first 20 cycles after a tick of the old count",
+             value, first_load, second_load);
+    wait_until_cycle(second_load + 2);
+    check_time();
+    follow_model(second_load + 3 * tick_period() + 100, "after two loads");
+    if (model_dropped != dropped + 1) begin
+      fail($sformatf("ramp model: %0d ticks dropped across two loads, expected 1", model_dropped - dropped));
+    end
+    $display("LOAD steps:%s", ramp_steps());
+  endtask
+
+  task automatic run_ramp_loads();
+    watchdog_cycles = 40000;
+    ovr_mode = 1;
+    power_up();
+    constant_carriers();
+    ramp_shift = 3;
+    write_register(REG_CONTROL, 32'(ramp_shift << 8));
+    equalizer_pass_through(0);
+    write_ramp_profiles();
+    model_start = 1;
+    start_time(48'h0000_0070_0001);
+    wait_fifos_running(16'hFFFF, 400, "constant links");
+    ramp_compare = 1;
+
+    load_after_last_tick();
+    load_phase_sweep();
+    second_load_before_drop();
+
+    ramp_compare = 0;
+    report_load("");
+    $display("RAMP model: %0d ticks, %0d dropped; %0d of %0d DAC samples equal the model's, %0d skipped while a carrier settled; %0d CARRIER_STATE reads compared",
+             model_ticks, model_dropped, ramp_matches, ramp_compared, ramp_skipped, state_checks);
+    if (ramp_compared < 5000 || state_checks < 100) begin
+      fail($sformatf("ramp model: only %0d DAC samples and %0d CARRIER_STATE reads compared", ramp_compared, state_checks));
+    end
+  endtask
+
   // ingest FIFO errors
   task automatic run_ingest_errors();
     logic [31:0] status;
@@ -2704,6 +3699,7 @@
       "queue_events": run_queue_events();
       "overrange_capture": run_overrange_capture();
       "ingest_errors": run_ingest_errors();
+      "ramp_loads": run_ramp_loads();
       default: begin
         if (test_name.len() > 7 && test_name.substr(0, 6) == "vectors") begin
           run_vectors(test_name.substr(8, test_name.len() - 1), 0, 0);
diff -ru a/tb/duc_tb_axi.sv b/tb/duc_tb_axi.sv
--- a/tb/duc_tb_axi.sv
+++ b/tb/duc_tb_axi.sv
@@ -198,10 +198,12 @@
     bit address_now;
     bit response_now;
     bit offered;
+    bit early;
     int hold;
     int waited;
     int latency;
 
+    early = !align;
     start_transfer();
     aborted = 0;
     data = 0;
@@ -238,6 +240,11 @@
         abort_transfer();
         return;
       end
+      // A read presented before the slave could take it counts from the
+      // cycle before its address handshake, as a read presented to an idle slave.
+      if (early && address_now && !address_done) begin
+        latency = 1;
+      end
       latency++;
       if (address_now) begin
         address_done = 1;
