`timescale 1ns/1ps

module duc_tb;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_TIME_LOAD_LO = 16'h0008;
  localparam logic [15:0] REG_TIME_LOAD_HI = 16'h000C;
  localparam logic [15:0] REG_TIME_NOW_LO = 16'h0010;
  localparam logic [15:0] REG_TIME_NOW_HI = 16'h0014;
  localparam logic [15:0] REG_STATUS = 16'h0018;
  localparam logic [15:0] REG_QUEUE_LEVEL = 16'h001C;
  localparam logic [15:0] REG_QUEUE_LO = 16'h0020;
  localparam logic [15:0] REG_QUEUE_HI = 16'h0024;
  localparam logic [15:0] REG_ZONE = 16'h0028;
  localparam logic [15:0] REG_CARRIER_STATE = 16'h002C;
  localparam logic [15:0] REG_OVR_CONTROL = 16'h0040;
  localparam logic [15:0] REG_OVR_PEAK_THRESHOLD = 16'h0044;
  localparam logic [15:0] REG_OVR_POWER_THRESHOLD = 16'h0048;
  localparam logic [15:0] REG_CAPTURE_CONTROL = 16'h0050;
  localparam logic [15:0] REG_CAPTURE_STATUS = 16'h0054;
  localparam logic [15:0] EQ_BASE = 16'h0400;
  localparam logic [15:0] PARTITION_BASE = 16'h0800;
  localparam logic [15:0] RAMP_BASE = 16'h1000;
  localparam logic [15:0] CAPTURE_BASE = 16'h4000;

  localparam int STATUS_TIME_VALID = 0;
  localparam int STATUS_ARMED = 1;
  localparam int STATUS_LATE = 4;
  localparam int STATUS_IGNORED = 5;
  localparam int STATUS_BAD_OPCODE = 6;
  localparam int STATUS_PUSH_ERROR = 7;
  localparam int STATUS_OVR_PEAK = 8;
  localparam int STATUS_OVR_POWER = 9;

  localparam logic [3:0] OPCODE_ADD = 4'h1;
  localparam logic [3:0] OPCODE_DROP = 4'h2;
  localparam logic [3:0] OPCODE_ZONE = 4'h3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int FIFO_RUNNING = 0;
  localparam int FIFO_OVERFLOW = 1;
  localparam int FIFO_UNDERFLOW = 2;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int ING_RESET_CYCLES = 8;

  localparam int HISTORY = 8192;
  localparam int LINK_WORDS = 8192;
  localparam int SETUP_WORDS = 8192;
  localparam int COMPARE_WORDS = 65536;
  localparam int DETAIL_LIMIT = 12;

  // run control
  string test_name = "";
  string cases_folder = "tests/cases";
  real period_ns = 0.678168;
  int unsigned seed = 1;
  int errors = 0;
  int watchdog_cycles = 60000;
  string figure_lines [$];

  // clocks, resets and ports
  logic core_clk = 0;
  logic [3:0] ing_clk = 4'b0000;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [3:0] ing_rst_n = 4'b0000;
  logic sysref = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  logic [127:0] ing_data [4];
  logic [3:0] ing_valid = 4'b0000;

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        cfg_clk_out;

  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        dac_ovr;

  sardana_duc dut (
    .ing0_data(ing_data[0]),
    .ing0_valid(ing_valid[0]),
    .ing_clk0(ing_clk[0]),
    .ing_rst_n0(ing_rst_n[0]),
    .ing1_data(ing_data[1]),
    .ing1_valid(ing_valid[1]),
    .ing_clk1(ing_clk[1]),
    .ing_rst_n1(ing_rst_n[1]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cfg_clk_out(cfg_clk_out),
    .cfg_rst_n(cfg_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sysref(sysref),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_ovr(dac_ovr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing2_data(ing_data[2]),
    .ing2_valid(ing_valid[2]),
    .ing_clk2(ing_clk[2]),
    .ing_rst_n2(ing_rst_n[2]),
    .ing3_data(ing_data[3]),
    .ing3_valid(ing_valid[3]),
    .ing_clk3(ing_clk[3]),
    .ing_rst_n3(ing_rst_n[3])
  );

  duc_tb_axi axi (
    .clk(cfg_clk_out),
    .rst_n(cfg_rst_n),
    .core_clk(core_clk),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  // core clock and cycle count
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  int cfg_edges = 0;

  always @(posedge cfg_clk_out) begin
    cfg_edges <= cfg_edges + 1;
  end

  // Ingest clocks rise on core_clk falling edges, half a core period clear of
  // the core edges. A burst shortens the period to six core cycles, which is
  // the only way to make a link outrun the read side of its FIFO.
  int ing_next_rise [4];
  int ing_next_fall [4];
  int ing_burst [4];

  initial begin
    for (int n = 0; n < 4; n++) begin
      ing_next_rise[n] = 12 + n * 5;
      ing_next_fall[n] = -1;
      ing_burst[n] = 0;
      ing_data[n] = '0;
    end
  end

  always @(negedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (cycle == ing_next_fall[n]) begin
        ing_clk[n] = 0;
      end
      if (cycle == ing_next_rise[n]) begin
        ing_clk[n] = 1;
        if (ing_burst[n] > 0) begin
          ing_burst[n]--;
          ing_next_fall[n] = cycle + 3;
          ing_next_rise[n] = cycle + 6;
        end else begin
          ing_next_fall[n] = cycle + 6;
          ing_next_rise[n] = cycle + 12;
        end
      end
    end
  end

  // link drivers
  localparam int LINK_IDLE = 0;
  localparam int LINK_VECTORS = 1;
  localparam int LINK_RANDOM = 2;

  int link_mode [4] = '{LINK_IDLE, LINK_IDLE, LINK_IDLE, LINK_IDLE};
  int link_start [4];
  int link_words [4];
  int link_gap [4] = '{0, 0, 0, 0};
  int link_valid_percent [4] = '{100, 100, 100, 100};
  logic [128:0] link_memory [4 * LINK_WORDS];

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  for (genvar n = 0; n < 4; n++) begin : link
    always @(posedge ing_clk[n]) begin
      int next_edge;
      int index;
      #(period_ns / 4.0);
      next_edge = ing_next_rise[n];
      case (link_mode[n])
        LINK_VECTORS: begin
          index = (next_edge - link_start[n]) / 12;
          if (next_edge >= link_start[n] && (next_edge - link_start[n]) % 12 == 0 &&
              index < link_words[n]) begin
            {ing_valid[n], ing_data[n]} = link_memory[n * LINK_WORDS + index];
          end else if (next_edge >= link_start[n] && index >= link_words[n]) begin
            // Valid words continue after the file ends to avoid a false underflow
            // in the FIFO status read after the window. They cannot reach a
            // compared sample.
            ing_valid[n] = 1;
            ing_data[n] = '0;
          end else begin
            ing_valid[n] = 0;
            ing_data[n] = '0;
          end
        end
        LINK_RANDOM: begin
          if (link_gap[n] > 0) begin
            link_gap[n]--;
            ing_valid[n] = 0;
          end else begin
            ing_valid[n] = ($urandom_range(99, 0) < link_valid_percent[n]);
          end
          ing_data[n] = random_word();
        end
        default: begin
          ing_valid[n] = 0;
          ing_data[n] = '0;
        end
      endcase
    end
  end

  // time base as set up by the testbench
  bit time_valid = 0;
  int load_cycle = 0;
  logic [47:0] time_load = 0;
  int ramp_shift = 15;

  function automatic logic [47:0] counter_at(int at_cycle);
    return time_load + 48'(at_cycle - load_cycle);
  endfunction

  function automatic logic [47:0] counter_now();
    return counter_at(cycle);
  endfunction

  function automatic int cycle_of(logic [47:0] counter);
    logic [47:0] offset;
    offset = counter - time_load;
    return load_cycle + int'($signed(offset));
  endfunction

  // lanes built in each partition
  function automatic bit is_built(int carrier);
    return carrier % 4 < duc_pkg::CARRIERS;
  endfunction

  function automatic logic [15:0] built_mask();
    logic [15:0] mask;
    for (int carrier = 0; carrier < 16; carrier++) begin
      mask[carrier] = is_built(carrier);
    end
    return mask;
  endfunction

  // errors
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // monitor of the DAC stream, sampled in the middle of each core cycle
  logic [15:0] history_i [HISTORY];
  logic [15:0] history_q [HISTORY];
  bit          history_expect [HISTORY];
  bit          history_checked [HISTORY];

  // dac_ovr check (0 off, 1 must stay low, 2 against the testbench detector)
  int ovr_mode = 0;
  // outputs are judged only after the resets because gate-level runs start at random
  bit powered_up = 0;
  int ovr_check_from = 0;
  int ovr_errors = 0;
  int ovr_hits = 0;
  bit peak_enable = 0;
  bit power_enable = 0;
  int window_exponent = 4;
  logic [31:0] peak_threshold = 0;
  logic [31:0] power_threshold = 0;
  longint unsigned window_sum = 0;
  int window_start = -1;

  bit vector_active = 0;
  int vector_start = 0;
  int vector_count = 0;
  int vector_matches = 0;
  int vector_dac_errors = 0;
  int vector_ovr_errors = 0;
  logic [31:0] vector_dac [COMPARE_WORDS];
  logic        vector_ovr [COMPARE_WORDS];

  bit quiet_check = 0;
  int quiet_errors = 0;

  function automatic int effective_exponent(int value);
    if (value < 4) begin
      return 4;
    end
    if (value > 10) begin
      return 10;
    end
    return value;
  endfunction

  function automatic longint unsigned energy(logic [15:0] i_value, logic [15:0] q_value);
    longint signed i_signed;
    longint signed q_signed;
    i_signed = longint'($signed(i_value));
    q_signed = longint'($signed(q_value));
    return longint'(i_signed * i_signed + q_signed * q_signed);
  endfunction

  always @(negedge core_clk) begin
    int slot;
    int earlier;
    int index;
    bit peak_hit;
    bit power_hit;
    logic [47:0] counter;
    int mask;
    longint unsigned sample_energy;

    slot = cycle % HISTORY;
    history_i[slot] = dac_i;
    history_q[slot] = dac_q;
    history_expect[slot] = 0;
    history_checked[slot] = 0;

    // overrange detection on the sample of this cycle
    if (ovr_mode == 2) begin
      sample_energy = energy(dac_i, dac_q);
      peak_hit = peak_enable && sample_energy >= longint'(peak_threshold);
      power_hit = 0;
      if (time_valid) begin
        counter = counter_now();
        mask = (1 << effective_exponent(window_exponent)) - 1;
        if ((int'(counter) & mask) == 0) begin
          window_sum = 0;
          window_start = cycle;
        end
        window_sum += sample_energy;
        if ((int'(counter) & mask) == mask && window_start >= 0 &&
            window_start >= ovr_check_from) begin
          power_hit = power_enable &&
                      window_sum >= (longint'(power_threshold) << effective_exponent(window_exponent));
        end
      end
      history_expect[slot] = peak_hit || power_hit;
      history_checked[slot] = cycle >= ovr_check_from &&
                              (!power_enable || window_start >= ovr_check_from);
    end

    // flag five cycles after its sample
    earlier = (cycle - 5 + HISTORY) % HISTORY;
    if (ovr_mode == 2 && history_checked[earlier]) begin
      if (dac_ovr != history_expect[earlier]) begin
        ovr_errors++;
        if (ovr_errors <= DETAIL_LIMIT) begin
          fail($sformatf("dac_ovr %0b, expected %0b for the sample of cycle %0d (I %0d, Q %0d, energy %0d)",
                         dac_ovr, history_expect[earlier], cycle - 5,
                         $signed(history_i[earlier]), $signed(history_q[earlier]),
                         energy(history_i[earlier], history_q[earlier])));
        end else begin
          errors++;
        end
      end
      if (dac_ovr) begin
        ovr_hits++;
      end
    end
    if (ovr_mode == 1 && powered_up && dac_ovr) begin
      ovr_errors++;
      if (ovr_errors <= DETAIL_LIMIT) begin
        fail("dac_ovr high with overrange detection disabled");
      end else begin
        errors++;
      end
    end

    // quiet output while no carrier is enabled
    if (quiet_check && (dac_i != 0 || dac_q != 0)) begin
      quiet_errors++;
      if (quiet_errors <= DETAIL_LIMIT) begin
        fail($sformatf("DAC sample I %0d Q %0d, expected 0 with every carrier disabled",
                       $signed(dac_i), $signed(dac_q)));
      end else begin
        errors++;
      end
    end

    // model vectors
    if (vector_active && cycle >= vector_start && cycle < vector_start + vector_count) begin
      index = cycle - vector_start;
      if ({dac_q, dac_i} == vector_dac[index]) begin
        vector_matches++;
      end else begin
        vector_dac_errors++;
        if (vector_dac_errors <= DETAIL_LIMIT) begin
          fail($sformatf("DAC at counter 0x%012h (sample %0d): expected I %0d Q %0d, seen I %0d Q %0d",
                         counter_now(), index,
                         $signed(vector_dac[index][15:0]), $signed(vector_dac[index][31:16]),
                         $signed(dac_i), $signed(dac_q)));
        end else begin
          errors++;
        end
      end
      if (dac_ovr != vector_ovr[index]) begin
        vector_ovr_errors++;
        if (vector_ovr_errors <= DETAIL_LIMIT) begin
          fail($sformatf("dac_ovr at counter 0x%012h (sample %0d): expected %0b, seen %0b",
                         counter_now(), index, vector_ovr[index], dac_ovr));
        end else begin
          errors++;
        end
      end
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // returns in the middle of the given cycle
  task automatic wait_until_cycle(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_until_counter(input logic [47:0] counter);
    wait_until_cycle(cycle_of(counter));
  endtask

  task automatic wait_cfg_edges(input int count);
    int start;
    int waited;
    start = cfg_edges;
    waited = 0;
    while (cfg_edges < start + count) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * count + 400) begin
        fail($sformatf("cfg_clk_out gave %0d of %0d edges in %0d core cycles",
                       cfg_edges - start, count, waited));
        finish_run();
      end
    end
  endtask

  // register access
  task automatic write_response(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [1:0] response);
    axi.write(address, data, strobe, response);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi.write(address, data, 4'hF, response);
    if (response != OKAY) begin
      fail($sformatf("write 0x%08h to 0x%04h answered %0d, expected OKAY", data, address, response));
    end
  endtask

  task automatic read_response(input logic [15:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    axi.read(address, data, response);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi.read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of 0x%04h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string label);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (0x%04h): expected 0x%08h, seen 0x%08h (mask 0x%08h)",
                     label, address, expected & mask, data & mask, mask));
    end
  endtask

  function automatic logic [15:0] partition_address(int partition, int word);
    return PARTITION_BASE + 16'(partition * 'h100 + 4 * word);
  endfunction

  function automatic logic [15:0] nco_freq_address(int carrier);
    return partition_address(carrier / 4, 4 * (carrier % 4));
  endfunction

  function automatic logic [15:0] nco_phase_address(int carrier);
    return partition_address(carrier / 4, 4 * (carrier % 4) + 1);
  endfunction

  function automatic logic [15:0] fifo_status_address(int carrier);
    return partition_address(carrier / 4, 4 * (carrier % 4) + 2);
  endfunction

  function automatic logic [15:0] ramp_address(int partition, int step, int half);
    return RAMP_BASE + 16'(partition * 'h800 + 8 * step + 4 * half);
  endfunction

  function automatic logic [15:0] eq_address(int set, int word);
    return EQ_BASE + 16'(set * 'h40 + 4 * word);
  endfunction

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic read_carrier_state(output logic [15:0] state);
    logic [31:0] data;
    read_register(REG_CARRIER_STATE, data);
    state = data[15:0];
  endtask

  task automatic read_queue_level(output int level);
    logic [31:0] data;
    read_register(REG_QUEUE_LEVEL, data);
    level = int'(data);
  endtask

  task automatic read_fifo_status(input int carrier, output logic [31:0] status);
    read_register(fifo_status_address(carrier), status);
  endtask

  task automatic clear_status(input logic [31:0] bits);
    write_register(REG_STATUS, bits);
  endtask

  // event queue
  function automatic logic [63:0] queue_entry(logic [3:0] opcode, int target, int argument,
                                              logic [47:0] stamp);
    return {opcode, 4'h0, 4'(target), 4'(argument), stamp};
  endfunction

  task automatic push(input logic [63:0] entry, output logic [1:0] response);
    logic [1:0] low_response;
    axi.write(REG_QUEUE_LO, entry[31:0], 4'hF, low_response);
    if (low_response != OKAY) begin
      fail($sformatf("QUEUE_LO write answered %0d", low_response));
    end
    axi.write(REG_QUEUE_HI, entry[63:32], 4'hF, response);
  endtask

  task automatic push_expect(input logic [63:0] entry, input logic [1:0] expected);
    logic [1:0] response;
    push(entry, response);
    if (response != expected) begin
      fail($sformatf("push of 0x%016h answered %0d, expected %0d", entry, response, expected));
    end
  endtask

  task automatic add_carrier(input int carrier, input logic [47:0] stamp);
    push_expect(queue_entry(OPCODE_ADD, carrier, 0, stamp), OKAY);
  endtask

  task automatic drop_carrier(input int carrier, input logic [47:0] stamp);
    push_expect(queue_entry(OPCODE_DROP, carrier, 0, stamp), OKAY);
  endtask

  // resets
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG = 1;
  localparam int RESET_ING = 2;

  function automatic string reset_name(int which);
    case (which)
      RESET_CORE: return "core_rst_n";
      RESET_CFG: return "cfg_rst_n";
      default: return $sformatf("ing_rst_n%0d", which - RESET_ING);
    endcase
  endfunction

  task automatic reset_clock_edge(input int which);
    case (which)
      RESET_CORE: @(posedge core_clk);
      RESET_CFG: @(posedge cfg_clk_out);
      RESET_ING: @(posedge ing_clk[0]);
      RESET_ING + 1: @(posedge ing_clk[1]);
      RESET_ING + 2: @(posedge ing_clk[2]);
      default: @(posedge ing_clk[3]);
    endcase
  endtask

  function automatic void set_reset(int which, logic value);
    case (which)
      RESET_CORE: core_rst_n = value;
      RESET_CFG: cfg_rst_n = value;
      default: ing_rst_n[which - RESET_ING] = value;
    endcase
  endfunction

  // offset clear of both core edges
  function automatic real random_phase();
    real fraction;
    fraction = 0.08 + 0.34 * real'($urandom_range(1000, 0)) / 1000.0;
    if ($urandom_range(1, 0) == 1) begin
      fraction += 0.5;
    end
    return fraction * period_ns;
  endfunction

  // reset held for the given number of clock edges, released before the next
  task automatic pulse_reset(input int which, input int edges);
    set_reset(which, 0);
    repeat (edges) begin
      reset_clock_edge(which);
    end
    #(random_phase());
    set_reset(which, 1);
  endtask

  task automatic power_up();
    powered_up = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    ing_rst_n = 4'b0000;
    wait_cycles(100);
    #(random_phase());
    core_rst_n = 1;
    ing_rst_n = 4'b1111;
    wait_cfg_edges(CFG_RESET_CYCLES + 4);
    #(random_phase());
    cfg_rst_n = 1;
    wait_cfg_edges(8);
    powered_up = 1;
  endtask

  // time base
  function automatic int next_load_cycle(int earliest);
    return ((earliest > cycle + 30 ? earliest : cycle + 30) / 12 + 1) * 12;
  endfunction

  // SYSREF is raised in cycle target - 3. The input register holds it in
  // cycle target - 2 and the counter holds the load value in cycle target.
  task automatic sysref_at(input int target, input logic [47:0] load_value);
    wait_until_cycle(target - 3);
    sysref = 1;
    time_load = load_value;
    load_cycle = target;
    time_valid = 1;
    window_start = -1;
    wait_cycles(6);
    sysref = 0;
  endtask

  task automatic start_time(input logic [47:0] load_value);
    write_register(REG_TIME_LOAD_LO, load_value[31:0]);
    write_register(REG_TIME_LOAD_HI, {16'h0000, load_value[47:32]});
    write_register(REG_CONTROL, 32'(ramp_shift << 8) | 32'h1);
    wait_cycles(16);
    sysref_at(next_load_cycle(0), load_value);
    wait_until_cycle(load_cycle + 2);
    check_time();
  endtask

  // TIME_NOW and STATUS of a loaded time base
  task automatic check_time();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    logic [47:0] earliest;
    logic [47:0] latest;
    logic [47:0] seen;
    earliest = counter_now();
    read_register(REG_TIME_NOW_LO, low);
    latest = counter_now();
    read_register(REG_TIME_NOW_HI, high);
    seen = {high[15:0], low};
    if (seen - earliest > latest - earliest) begin
      fail($sformatf("TIME_NOW 0x%012h outside the counter's range 0x%012h to 0x%012h during the read",
                     seen, earliest, latest));
    end
    if (high[31:16] != 0) begin
      fail($sformatf("TIME_NOW_HI unused bits 0x%04h", high[31:16]));
    end
    read_status(status);
    if (!status[STATUS_TIME_VALID] || status[STATUS_ARMED]) begin
      fail($sformatf("STATUS after the load: TIME_VALID %0b ARMED %0b, expected 1 and 0",
                     status[STATUS_TIME_VALID], status[STATUS_ARMED]));
    end
  endtask

  // ramp profile steps in use (rest, first step, top)
  task automatic write_ramp_step(input int partition, input int step, input logic [63:0] word);
    write_register(ramp_address(partition, step, 0), word[31:0]);
    write_register(ramp_address(partition, step, 1), word[63:32]);
  endtask

  task automatic configure_block(input logic [15:0] first_gain);
    write_register(REG_CONTROL, 32'(ramp_shift << 8));
    for (int partition = 0; partition < 4; partition++) begin
      write_ramp_step(partition, 0, 64'h0);
      write_ramp_step(partition, 1, {4{first_gain}});
    end
  endtask

  task automatic links_random();
    for (int n = 0; n < 4; n++) begin
      link_mode[n] = LINK_RANDOM;
      link_valid_percent[n] = 100;
    end
  endtask

  // DAC activity
  task automatic wait_dac_active(input int timeout, input string label, output int seen_at);
    int start;
    start = cycle;
    seen_at = -1;
    while (cycle < start + timeout) begin
      @(negedge core_clk);
      if (dac_i != 0 || dac_q != 0) begin
        seen_at = cycle;
        return;
      end
    end
    fail($sformatf("%s: the DAC stayed at 0 for %0d cycles", label, timeout));
  endtask

  // output settles at zero and stays there
  task automatic expect_dac_quiet(input int settle, input int length, input string label);
    int start;
    start = cycle;
    while (dac_i != 0 || dac_q != 0) begin
      @(negedge core_clk);
      if (cycle > start + settle) begin
        fail($sformatf("%s: the DAC did not return to 0 within %0d cycles", label, settle));
        return;
      end
    end
    quiet_check = 1;
    wait_cycles(length);
    quiet_check = 0;
  endtask

  task automatic wait_fifos_running(input logic [15:0] wanted, input int timeout, input string label);
    logic [31:0] status;
    logic [15:0] running;
    logic [15:0] carriers;
    int start;
    carriers = wanted & built_mask();
    start = cycle;
    running = 0;
    while ((running & carriers) != carriers) begin
      for (int carrier = 0; carrier < 16; carrier++) begin
        if (carriers[carrier] && !running[carrier]) begin
          read_fifo_status(carrier, status);
          running[carrier] = status[FIFO_RUNNING];
        end
      end
      if (cycle > start + timeout) begin
        fail($sformatf("%s: FIFOs running 0x%04h of 0x%04h after %0d cycles",
                       label, running & carriers, carriers, cycle - start));
        return;
      end
    end
  endtask

  task automatic check_fifos(input logic [15:0] wanted, input logic [31:0] expected,
                             input logic [31:0] mask, input string label);
    logic [31:0] status;
    logic [15:0] carriers;
    carriers = wanted & built_mask();
    for (int carrier = 0; carrier < 16; carrier++) begin
      if (carriers[carrier]) begin
        read_fifo_status(carrier, status);
        if ((status & mask) != (expected & mask)) begin
          fail($sformatf("%s: FIFO_STATUS of carrier %0d is 0x%08h, expected 0x%08h under mask 0x%08h",
                         label, carrier, status, expected & mask, mask));
        end
      end
    end
  endtask

  // read-side levels of running FIFOs, near the priming level of four
  task automatic check_fifo_levels(input logic [15:0] wanted, input string label);
    logic [31:0] status;
    logic [15:0] carriers;
    carriers = wanted & built_mask();
    for (int carrier = 0; carrier < 16; carrier++) begin
      if (carriers[carrier]) begin
        read_fifo_status(carrier, status);
        if (status[7:4] < 2 || status[7:4] > 6) begin
          fail($sformatf("%s: carrier %0d FIFO level %0d, expected 2 to 6 while running",
                         label, carrier, status[7:4]));
        end
        if (status[31:8] != 0 || status[3] != 0) begin
          fail($sformatf("%s: carrier %0d FIFO_STATUS unused bits set: 0x%08h", label, carrier, status));
        end
      end
    end
  endtask

  // vector files
  function automatic int count_lines(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      for (int k = 0; k < line.len(); k++) begin
        if (line[k] != " " && line[k] != "\n" && line[k] != "\r" && line[k] != "\t") begin
          count++;
          break;
        end
      end
    end
    $fclose(file);
    return count;
  endfunction

  function automatic int lines_required(string path, int limit);
    int count;
    count = count_lines(path);
    if (count < 0) begin
      fail($sformatf("vector file %s is missing", path));
    end else if (count > limit) begin
      fail($sformatf("vector file %s has %0d lines, the bench holds %0d", path, count, limit));
      count = -1;
    end
    return count;
  endfunction

  task automatic finish_run();
    foreach (figure_lines[k]) begin
      $display("%s", figure_lines[k]);
    end
    errors += axi.errors;
    $display("RUN %s: %0d errors, %0d core cycles, worst read latency %0d cfg_clk cycles",
             test_name, errors, cycle, axi.worst_read_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // model scenarios
  logic [47:0] setup_memory [SETUP_WORDS];
  logic [63:0] event_memory [64];
  logic [63:0] scenario_memory [11];

  task automatic run_vectors(input string name, input bit workload, input bit late_must_stay_clear);
    string folder;
    int setup_count;
    int event_count;
    int scenario_count;
    int dac_count;
    int ovr_count;
    int link_count [4];
    logic [47:0] load_value;
    logic [47:0] first_compared;
    logic [47:0] offset;
    int compare_count;
    int compare_offset;
    int link_offset [4];
    int earliest;
    int target;
    logic [31:0] status;
    logic [31:0] fifo_status;
    int fifo_errors;
    logic [1:0] response;

    folder = {cases_folder, "/", name, "/"};
    setup_count = lines_required({folder, "setup.hex"}, SETUP_WORDS);
    event_count = lines_required({folder, "events.hex"}, 64);
    scenario_count = lines_required({folder, "scenario.hex"}, 11);
    dac_count = lines_required({folder, "dac.hex"}, COMPARE_WORDS);
    ovr_count = lines_required({folder, "ovr.hex"}, COMPARE_WORDS);
    for (int n = 0; n < 4; n++) begin
      link_count[n] = lines_required({folder, $sformatf("link%0d.hex", n)}, LINK_WORDS);
    end
    if (errors != 0) begin
      finish_run();
    end
    if (scenario_count != 11) begin
      fail($sformatf("scenario.hex has %0d values, expected 11", scenario_count));
      finish_run();
    end

    if (setup_count > 0) begin
      $readmemh({folder, "setup.hex"}, setup_memory);
    end
    if (event_count > 0) begin
      $readmemh({folder, "events.hex"}, event_memory);
    end
    $readmemh({folder, "scenario.hex"}, scenario_memory);
    $readmemh({folder, "dac.hex"}, vector_dac);
    $readmemh({folder, "ovr.hex"}, vector_ovr);
    for (int n = 0; n < 4; n++) begin
      if (link_count[n] > 0) begin
        $readmemh({folder, $sformatf("link%0d.hex", n)}, link_memory, n * LINK_WORDS);
      end
    end

    // scenario: load value, compared cycles, first compared counter,
    // link starts, link phases
    load_value = scenario_memory[0][47:0];
    compare_count = int'(scenario_memory[1]);
    first_compared = scenario_memory[2][47:0];
    offset = first_compared - load_value;
    compare_offset = int'($signed(offset));
    if (compare_count > dac_count || compare_count > ovr_count || compare_count <= 0) begin
      fail($sformatf("%0d compared cycles, but dac.hex has %0d and ovr.hex %0d lines",
                     compare_count, dac_count, ovr_count));
      finish_run();
    end
    if (compare_offset < 0) begin
      fail($sformatf("first compared counter 0x%012h lies before the load value 0x%012h",
                     first_compared, load_value));
      finish_run();
    end

    // Each link clock starts on the residue of LINK_START modulo 12, with the
    // load on a multiple of 12, to place the first word in cycle LINK_START.
    earliest = 0;
    for (int n = 0; n < 4; n++) begin
      logic [47:0] start_counter;
      logic [47:0] phase;
      start_counter = scenario_memory[3 + n][47:0];
      phase = scenario_memory[7 + n][47:0];
      offset = start_counter - load_value;
      link_offset[n] = int'($signed(offset));
      ing_next_rise[n] = 24 + ((link_offset[n] % 12) + 12) % 12;
      link_words[n] = link_count[n];
      if (start_counter % 12 != phase) begin
        note($sformatf("link %0d: phase %0d, but LINK_START 0x%012h gives %0d; the bench follows LINK_START",
                       n, phase, start_counter, start_counter % 12));
      end
      if (-link_offset[n] > earliest) begin
        earliest = -link_offset[n];
      end
    end
    watchdog_cycles = 2000 + setup_count * 16 + event_count * 32 + earliest + compare_offset + compare_count;
    $display("SCENARIO %s: load 0x%012h, %0d setup writes, %0d events, %0d compared cycles from counter 0x%012h",
             name, load_value, setup_count, event_count, compare_count, first_compared);

    power_up();

    // setup and events before SYSREF
    for (int k = 0; k < setup_count; k++) begin
      write_register(setup_memory[k][47:32], setup_memory[k][31:0]);
    end
    for (int k = 0; k < event_count; k++) begin
      push(event_memory[k], response);
      if (response != OKAY) begin
        fail($sformatf("push of event %0d (0x%016h) answered %0d", k, event_memory[k], response));
      end
    end
    wait_cycles(16);

    // load on a multiple of 12 with all link starts still ahead
    target = ((cycle + 40 + earliest) / 12 + 1) * 12;
    for (int n = 0; n < 4; n++) begin
      link_start[n] = target + link_offset[n];
      link_mode[n] = LINK_VECTORS;
    end
    vector_start = target + compare_offset;
    vector_count = compare_count;
    vector_active = 1;
    sysref_at(target, load_value);
    wait_until_cycle(target + 2);
    check_time();

    wait_until_cycle(vector_start + compare_count + 2);
    vector_active = 0;

    // sticky FIFO errors over the whole run
    fifo_errors = 0;
    for (int carrier = 0; carrier < 16; carrier++) begin
      read_fifo_status(carrier, fifo_status);
      if (fifo_status[FIFO_OVERFLOW] || fifo_status[FIFO_UNDERFLOW]) begin
        fifo_errors++;
        fail($sformatf("carrier %0d FIFO_STATUS 0x%08h: overflow %0b underflow %0b",
                       carrier, fifo_status, fifo_status[FIFO_OVERFLOW], fifo_status[FIFO_UNDERFLOW]));
      end
    end
    read_status(status);
    $display("STATUS 0x%08h at the end of %s", status, name);
    if (late_must_stay_clear && status[STATUS_LATE]) begin
      fail("STATUS.LATE set, no event of this scenario is late");
    end

    $display("COMPARE %s: %0d of %0d DAC samples equal the model's, %0d dac_ovr differences",
             name, vector_matches, compare_count, vector_ovr_errors);
    if (workload) begin
      figure_lines.push_back($sformatf("FIGURE dac_samples_per_cycle %0.6f",
                                       fifo_errors == 0 ? real'(vector_matches) / real'(compare_count) : 0.0));
    end
  endtask

  // Partition 0 FIFO and reset controls are checked here because the
  // partition testbench runs only the workload.
  task automatic check_partition0_controls();
    logic [31:0] pattern [2][2];

    watchdog_cycles = cycle + 6000;
    links_random();
    wait_fifos_running(16'h0003, 400, "link 0 after the vectors");
    check_fifos(16'h0003, 32'h1, 32'h7, "link 0 after the vectors");

    // underflow and its write-1-to-clear
    link_gap[0] = 8;
    wait_cycles(100);
    check_fifos(16'h0003, 32'h4, 32'h5, "link 0 stopped");
    wait_fifos_running(16'h0003, 300, "link 0 after it resumed");
    check_fifos(16'h0003, 32'h5, 32'h7, "link 0 after it resumed");
    write_register(fifo_status_address(0), 32'h4);
    check_fifos(16'h0001, 32'h1, 32'h7, "carrier 0 after clearing underflow");
    check_fifos(16'h0002, 32'h5, 32'h7, "carrier 1 while carrier 0 clears underflow");
    write_register(fifo_status_address(1), 32'h4);
    check_fifos(16'h0003, 32'h1, 32'h7, "link 0 after clearing underflow");

    // overflow, cleared by the link reset
    ing_burst[0] = 12;
    wait_cycles(160);
    check_fifos(16'h0003, 32'h2, 32'h2, "link 0 after a burst");
    pulse_reset(RESET_ING, ING_RESET_CYCLES + 1);
    check_fifos(16'h0003, 32'h0, 32'h2, "overflow after ing_rst_n0");
    wait_fifos_running(16'h0003, 300, "link 0 after ing_rst_n0");
    check_fifos(16'h0003, 32'h1, 32'h7, "link 0 after ing_rst_n0");
    check_fifo_levels(16'h0003, "link 0 after ing_rst_n0");

    // NCO registers read back, then cleared by cfg_rst_n
    pattern = '{'{32'hA5C3_0F96, 32'h5A3C_F069}, '{32'h0000_0001, 32'hFFFF_FFFE}};
    for (int carrier = 0; carrier < 2; carrier++) begin
      write_register(nco_freq_address(carrier), pattern[carrier][0]);
      write_register(nco_phase_address(carrier), pattern[carrier][1]);
    end
    for (int carrier = 0; carrier < 2; carrier++) begin
      expect_register(nco_freq_address(carrier), pattern[carrier][0], 32'hFFFF_FFFF,
                      $sformatf("NCO_FREQ of carrier %0d", carrier));
      expect_register(nco_phase_address(carrier), pattern[carrier][1], 32'hFFFF_FFFF,
                      $sformatf("NCO_PHASE of carrier %0d", carrier));
    end
    pulse_reset(RESET_CFG, CFG_RESET_CYCLES + 4);
    wait_cfg_edges(8);
    for (int carrier = 0; carrier < 2; carrier++) begin
      expect_register(nco_freq_address(carrier), 32'h0, 32'hFFFF_FFFF,
                      $sformatf("NCO_FREQ of carrier %0d after cfg_rst_n", carrier));
      expect_register(nco_phase_address(carrier), 32'h0, 32'hFFFF_FFFF,
                      $sformatf("NCO_PHASE of carrier %0d after cfg_rst_n", carrier));
    end
  endtask

  // AXI4-Lite on cfg_clk_out across a core reset (R2)
  task automatic run_r2_axi_core_reset();
    logic [15:0] kept_address [7];
    logic [31:0] kept_value [7];
    logic [31:0] threshold;
    logic [31:0] data;
    logic [1:0] response;
    logic [47:0] first_event;
    logic [15:0] state;
    logic [31:0] status;
    int level;
    int seen_at;

    watchdog_cycles = 20000;
    ovr_mode = 1;
    power_up();
    links_random();
    configure_block(16'h6000);
    start_time(48'h0000_0010_0100);

    // registers that a core reset leaves alone
    kept_address[0] = REG_TIME_LOAD_HI;
    kept_address[1] = REG_OVR_POWER_THRESHOLD;
    kept_address[2] = REG_OVR_CONTROL;
    kept_address[3] = REG_CAPTURE_CONTROL;
    kept_address[4] = nco_freq_address(9);
    kept_address[5] = nco_phase_address(13);
    kept_address[6] = eq_address(2, 3);
    kept_value = '{32'h0000_0000, 32'h2468_ace0, 32'h0000_0500, 32'h0155_0000,
                   32'h1234_5678, 32'h8765_4321, 32'h0000_1234};
    for (int k = 0; k < 7; k++) begin
      write_register(kept_address[k], kept_value[k]);
    end
    write_ramp_step(3, 200, 64'h3333_4444_1111_2222);
    threshold = 32'h1357_9bdf;
    write_register(REG_OVR_PEAK_THRESHOLD, threshold);

    // entries wait in the queue behind the two pending ones of their carrier
    first_event = counter_now() + 48'd40000;
    for (int k = 0; k < 6; k++) begin
      push_expect(queue_entry(k % 2 == 0 ? OPCODE_ADD : OPCODE_DROP, 5, 0, first_event + 300 * k), OKAY);
    end
    wait_cycles(40);
    read_queue_level(level);
    if (level < 1) begin
      fail($sformatf("QUEUE_LEVEL %0d with six entries for one carrier, expected entries in the queue", level));
    end

    // Core reset at each point of a write and of a read: before the slave
    // sees the request, just after, and with the response held back.
    for (int point = 0; point < 8; point++) begin
      bit is_read;
      int edges_before;
      logic [31:0] value;
      is_read = point >= 4;
      edges_before = point % 4;
      value = 32'h0bad_0000 + 32'(point);
      axi.response_hold = edges_before >= 2 ? 6 : 0;
      axi.drive_point();
      fork
        begin
          if (is_read) begin
            axi.read(REG_OVR_PEAK_THRESHOLD, data, response);
          end else begin
            axi.write(REG_OVR_PEAK_THRESHOLD, value, 4'hF, response);
          end
        end
        begin
          repeat (edges_before) @(posedge cfg_clk_out);
          #(random_phase());
          pulse_reset(RESET_CORE, CORE_RESET_CYCLES + $urandom_range(12, 0));
          time_valid = 0;
        end
      join
      axi.response_hold = 0;
      if (axi.aborted) begin
        fail($sformatf("point %0d: the transfer was given up", point));
      end else if (response != OKAY && response != SLVERR) begin
        fail($sformatf("point %0d: response %0d after the core reset", point, response));
      end else if (!is_read && response == OKAY) begin
        threshold = value;
      end else if (is_read && response == OKAY && data != threshold) begin
        fail($sformatf("point %0d: read 0x%08h across the core reset, register holds 0x%08h",
                       point, data, threshold));
      end
      $display("R2 point %0d (%s, reset after %0d cfg_clk edges): response %0d",
               point, is_read ? "read" : "write", edges_before, response);
      wait_cycles(12);
      read_queue_level(level);
      if (level != 0) begin
        fail($sformatf("point %0d: QUEUE_LEVEL %0d after the core reset", point, level));
      end
      read_status(status);
      if (status[STATUS_TIME_VALID]) begin
        fail($sformatf("point %0d: TIME_VALID still set after the core reset", point));
      end
      read_carrier_state(state);
      if (state != 0) begin
        fail($sformatf("point %0d: CARRIER_STATE 0x%04h after the core reset", point, state));
      end
      expect_register(REG_OVR_PEAK_THRESHOLD, threshold, 32'hFFFF_FFFF, "OVR_PEAK_THRESHOLD after the core reset");
    end

    for (int k = 0; k < 7; k++) begin
      expect_register(kept_address[k], kept_value[k], 32'hFFFF_FFFF, "register across core resets");
    end
    expect_register(ramp_address(3, 200, 0), 32'h1111_2222, 32'hFFFF_FFFF, "ramp word across core resets");
    expect_register(ramp_address(3, 200, 1), 32'h3333_4444, 32'hFFFF_FFFF, "ramp word across core resets");
    expect_register(REG_CONTROL, 32'(ramp_shift << 8), 32'h0000_0F00, "CONTROL.RAMP_SHIFT across core resets");
    expect_dac_quiet(100, 100, "after the core resets");

    // entries from before the resets must not play
    start_time(first_event - 600);
    add_carrier(4, first_event - 300);
    wait_until_counter(first_event - 300);
    wait_dac_active(300, "carrier 4 after the core resets", seen_at);
    wait_until_counter(first_event + 50);
    read_carrier_state(state);
    if (state != 16'h0010) begin
      fail($sformatf("CARRIER_STATE 0x%04h after an old entry's time, expected 0x0010", state));
    end
    wait_until_counter(first_event + 1550);
    read_carrier_state(state);
    if (state != 16'h0010) begin
      fail($sformatf("CARRIER_STATE 0x%04h after an old entry's time, expected 0x0010", state));
    end
    read_status(status);
    if (status[STATUS_LATE] || status[STATUS_IGNORED] || status[STATUS_BAD_OPCODE] || status[STATUS_PUSH_ERROR]) begin
      fail($sformatf("STATUS 0x%08h: an event flag is set", status));
    end
  endtask

  // push until taken, counting refusals
  task automatic push_until_taken(input logic [63:0] entry, input int limit, output int refused);
    logic [1:0] response;
    refused = 0;
    forever begin
      push(entry, response);
      if (response == OKAY) begin
        return;
      end
      if (response != SLVERR) begin
        fail($sformatf("push answered %0d", response));
        return;
      end
      refused++;
      if (refused >= limit) begin
        fail($sformatf("push still refused after %0d tries", refused));
        return;
      end
    end
  endtask

  // core reset, then a push that handshakes on the given cfg_clk_out edge
  // after release (edge 1 is the first)
  task automatic push_after_core_reset(input int handshake_edge, input logic [1:0] expected);
    logic [63:0] entry;
    logic [1:0] response;
    int released_at;
    int handshake_at;

    entry = queue_entry(OPCODE_ZONE, 0, 3, 48'h0000_0040_0000);
    write_register(REG_QUEUE_LO, entry[31:0]);
    pulse_reset(RESET_CORE, CORE_RESET_CYCLES);
    time_valid = 0;
    released_at = cfg_edges;
    handshake_at = 0;
    repeat (handshake_edge - 3) @(posedge cfg_clk_out);
    fork
      axi.write(REG_QUEUE_HI, entry[63:32], 4'hF, response);
      while (handshake_at == 0) begin
        @(negedge cfg_clk_out);
        if (s_axi_awvalid && s_axi_awready) begin
          handshake_at = cfg_edges - released_at + 1;
        end
      end
    join

    $display("R3 core_rst_n: push with its handshake at cfg_clk_out edge %0d answered %0d",
             handshake_at, response);
    if (handshake_at != handshake_edge) begin
      fail($sformatf("push meant for cfg_clk_out edge %0d after the core reset took its handshake at edge %0d",
                     handshake_edge, handshake_at));
    end else if (response != expected) begin
      fail($sformatf("push with its handshake at cfg_clk_out edge %0d after the core reset answered %0d, expected %0d",
                     handshake_at, response, expected));
    end
  endtask

  // each reset alone in mid-traffic (R3)
  task automatic run_r3_resets();
    logic [47:0] stamp;
    logic [47:0] far;
    logic [15:0] state;
    logic [31:0] status;
    logic [1:0] response;
    int level;
    int refused;
    int seen_at;
    int queued;
    logic [15:0] running;
    bit first_push_taken;

    watchdog_cycles = 40000;
    ovr_mode = 1;
    power_up();
    links_random();
    configure_block(16'h5000);
    write_register(nco_freq_address(3), 32'h0123_4567);
    write_register(REG_OVR_PEAK_THRESHOLD, 32'h7fff_0000);
    write_register(eq_address(1, 2), 32'h0000_1234);
    start_time(48'h0000_0020_0100);

    // traffic with partitions 0 and 1 up and all links flowing
    stamp = counter_now() + 150;
    for (int carrier = 0; carrier < 8; carrier++) begin
      if (is_built(carrier)) begin
        add_carrier(carrier, stamp);
      end
    end
    wait_until_counter(stamp + 8);
    running = 16'h00FF & built_mask();
    read_carrier_state(state);
    if (state != running) begin
      fail($sformatf("CARRIER_STATE 0x%04h after the adds, expected 0x%04h", state, running));
    end
    wait_dac_active(300, "carriers of partitions 0 and 1", seen_at);
    wait_fifos_running(16'hFFFF, 400, "before the resets");

    // pending slots of partitions 2 and 3 and the zone filled, 12 entries queued
    far = counter_now() + 3000;
    for (int carrier = 8; carrier < 16; carrier++) begin
      if (is_built(carrier)) begin
        add_carrier(carrier, far);
        drop_carrier(carrier, far + 300);
      end
    end
    push_expect(queue_entry(OPCODE_ZONE, 0, 1, far), OKAY);
    push_expect(queue_entry(OPCODE_ZONE, 0, 2, far + 300), OKAY);
    for (int k = 0; k < 12; k++) begin
      push_expect(queue_entry(k % 2 == 0 ? OPCODE_ADD : OPCODE_DROP, 8, 0, far + 600 + 300 * k), OKAY);
    end
    wait_cycles(30);
    read_queue_level(level);
    queued = level;
    if (level < 8) begin
      fail($sformatf("QUEUE_LEVEL %0d, expected about 12 behind full pending slots", level));
    end

    // ing_rst_n0 alone
    fork
      pulse_reset(RESET_ING, ING_RESET_CYCLES + 2);
      begin
        repeat (6) @(posedge ing_clk[0]);
        check_fifos(16'h000F, 32'h0000_0000, 32'h0000_00F1, "link 0 FIFOs during ing_rst_n0");
        check_fifos(16'hFFF0, 32'h0000_0001, 32'h0000_0003, "other FIFOs during ing_rst_n0");
      end
    join
    wait_fifos_running(16'h000F, 300, "link 0 after ing_rst_n0");
    check_fifo_levels(16'hFFFF, "after ing_rst_n0");
    check_fifos(16'hFFFF, 32'h0, 32'h0000_0002, "overflow after ing_rst_n0");
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_fifo_status(carrier, status);
      $display("R3 ing_rst_n0: carrier %0d FIFO_STATUS 0x%08h after re-priming", carrier, status);
    end
    read_queue_level(level);
    if (level != queued) begin
      fail($sformatf("QUEUE_LEVEL %0d after ing_rst_n0, expected %0d as before", level, queued));
    end
    read_carrier_state(state);
    if (state != running) begin
      fail($sformatf("CARRIER_STATE 0x%04h after ing_rst_n0, expected 0x%04h", state, running));
    end
    check_time();

    // cfg_rst_n alone, with a push presented as it is released
    pulse_reset(RESET_CFG, CFG_RESET_CYCLES + 4);
    axi.align = 0;
    push_until_taken(queue_entry(OPCODE_ADD, 9, 0, far + 500), 60, refused);
    $display("R3 cfg_rst_n: %0d pushes refused while the queue cleared", refused);
    wait_cycles(30);
    read_queue_level(level);
    if (level != 0) begin
      fail($sformatf("QUEUE_LEVEL %0d after cfg_rst_n and one push, expected 0", level));
    end
    expect_register(REG_CONTROL, 32'h0000_0300, 32'hFFFF_FFFF, "CONTROL after cfg_rst_n");
    expect_register(REG_TIME_LOAD_LO, 32'h0, 32'hFFFF_FFFF, "TIME_LOAD_LO after cfg_rst_n");
    expect_register(REG_TIME_LOAD_HI, 32'h0, 32'hFFFF_FFFF, "TIME_LOAD_HI after cfg_rst_n");
    expect_register(REG_OVR_PEAK_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "OVR_PEAK_THRESHOLD after cfg_rst_n");
    expect_register(nco_freq_address(3), 32'h0, 32'hFFFF_FFFF, "NCO_FREQ of carrier 3 after cfg_rst_n");
    check_equalizer_defaults("after cfg_rst_n");
    write_register(REG_CONTROL, 32'(ramp_shift << 8));
    read_carrier_state(state);
    if (state != running) begin
      fail($sformatf("CARRIER_STATE 0x%04h after cfg_rst_n, expected 0x%04h", state, running));
    end
    read_status(status);
    if (!status[STATUS_TIME_VALID] || status[STATUS_PUSH_ERROR]) begin
      fail($sformatf("STATUS 0x%08h after cfg_rst_n: TIME_VALID must stay, PUSH_ERROR clear", status));
    end
    check_fifos(16'hFFFF, 32'h0000_0001, 32'h0000_0001, "FIFOs after cfg_rst_n");
    check_time();

    // discarded entries do not play, the new one does
    wait_until_counter(far + 350);
    read_carrier_state(state);
    if (state != running) begin
      fail($sformatf("CARRIER_STATE 0x%04h after the discarded entries' times, expected 0x%04h", state, running));
    end
    expect_register(REG_ZONE, 32'h0, 32'hFFFF_FFFF, "ZONE after the discarded zone events");
    wait_until_counter(far + 520);
    read_carrier_state(state);
    if (state != (running | 16'h0200)) begin
      fail($sformatf("CARRIER_STATE 0x%04h after the new entry, expected 0x%04h", state, running | 16'h0200));
    end

    // core_rst_n alone, with entries queued and a push presented as it is released
    stamp = counter_now() + 5000;
    for (int k = 0; k < 6; k++) begin
      push_expect(queue_entry(k % 2 == 0 ? OPCODE_ADD : OPCODE_DROP, 8, 0, stamp + 300 * k), OKAY);
    end
    wait_cycles(30);
    read_queue_level(level);
    if (level < 1) begin
      fail($sformatf("QUEUE_LEVEL %0d before the core reset, expected at least 1", level));
    end
    fork
      pulse_reset(RESET_CORE, CORE_RESET_CYCLES + 6);
      begin
        wait_cycles(20);
        axi.align = 0;
        push(queue_entry(OPCODE_ADD, 13, 0, 48'h0000_0030_0000 + 400), response);
      end
    join
    time_valid = 0;
    first_push_taken = (response == OKAY);
    $display("R3 core_rst_n: the push presented at the release was answered %0d", response);
    if (response != OKAY && response != SLVERR) begin
      fail($sformatf("push across the core reset answered %0d", response));
    end
    check_fifos(16'hFFFF, 32'h0, 32'h0000_0006, "sticky FIFO bits after core_rst_n");
    read_queue_level(level);
    if (level > (first_push_taken ? 1 : 0)) begin
      fail($sformatf("QUEUE_LEVEL %0d after core_rst_n", level));
    end
    read_carrier_state(state);
    if (state != 0) begin
      fail($sformatf("CARRIER_STATE 0x%04h after core_rst_n, expected 0", state));
    end
    read_status(status);
    if (status[STATUS_TIME_VALID]) begin
      fail("TIME_VALID set after core_rst_n");
    end
    expect_register(REG_ZONE, 32'h0, 32'hFFFF_FFFF, "ZONE after core_rst_n");
    expect_register(REG_CONTROL, 32'(ramp_shift << 8), 32'h0000_0F00, "CONTROL.RAMP_SHIFT after core_rst_n");
    expect_dac_quiet(60, 100, "after core_rst_n");
    wait_fifos_running(16'hFFFF, 400, "after core_rst_n");
    check_fifo_levels(16'hFFFF, "after core_rst_n");

    // Old carrier 8 entries would be late under the new time base and would
    // play at once if any survived.
    start_time(48'h0000_0030_0000);
    add_carrier(12, 48'h0000_0030_0000 + 200);
    wait_until_counter(48'h0000_0030_0000 + 450);
    read_carrier_state(state);
    if (state != (16'h1000 | (first_push_taken ? 16'h2000 : 16'h0000))) begin
      fail($sformatf("CARRIER_STATE 0x%04h after core_rst_n and new events, expected 0x%04h",
                     state, 16'h1000 | (first_push_taken ? 16'h2000 : 16'h0000)));
    end
    read_status(status);
    if (status[STATUS_LATE]) begin
      fail("LATE set after core_rst_n: an entry from before the reset played");
    end
    wait_dac_active(200, "carrier 12 after core_rst_n", seen_at);

    // the last refused push after a core reset and the first taken one
    push_after_core_reset(3, SLVERR);
    push_after_core_reset(4, OKAY);
  endtask

  // reset lengths
  logic [47:0] next_base = 48'h0000_0100_0000;

  // fresh time base well above all stamps used so far
  task automatic restart_time();
    next_base += 48'h0000_0001_0000;
    start_time(next_base);
  endtask

  // A pushed event brings the carrier up. With all carriers disabled
  // beforehand, the DAC must be quiet first and active after.
  task automatic check_block_works(input int carrier, input bit all_disabled, input string label);
    logic [15:0] state;
    logic [15:0] initial_state;
    logic [47:0] stamp;
    int seen_at;
    if (!time_valid) begin
      restart_time();
    end
    read_carrier_state(initial_state);
    if (all_disabled) begin
      if (initial_state != 0) begin
        fail($sformatf("%s: CARRIER_STATE 0x%04h, expected 0", label, initial_state));
      end
      expect_dac_quiet(80, 20, label);
    end
    stamp = counter_now() + 80;
    add_carrier(carrier, stamp);
    wait_until_counter(stamp + 8);
    read_carrier_state(state);
    if (state != (initial_state | (16'h1 << carrier))) begin
      fail($sformatf("%s: CARRIER_STATE 0x%04h after adding carrier %0d to 0x%04h",
                     label, state, carrier, initial_state));
    end
    if (all_disabled) begin
      wait_dac_active(300, label, seen_at);
    end
  endtask

  function automatic int pick_disabled(logic [15:0] state);
    int carrier;
    carrier = $urandom_range(15, 0);
    for (int k = 0; k < 16; k++) begin
      if (!state[(carrier + k) % 16] && is_built((carrier + k) % 16)) begin
        return (carrier + k) % 16;
      end
    end
    return -1;
  endfunction

  // random traffic: some carriers up, links with gaps, events waiting
  logic [47:0] far_zone = 0;

  task automatic random_state();
    logic [47:0] stamp;
    logic [15:0] state;
    for (int n = 0; n < 4; n++) begin
      link_valid_percent[n] = $urandom_range(100, 80);
    end
    if (!time_valid) begin
      restart_time();
    end
    read_carrier_state(state);
    stamp = counter_now() + 40 + $urandom_range(40, 0);
    for (int k = 0; k < 3; k++) begin
      int carrier;
      carrier = pick_disabled(state);
      if (carrier >= 0 && $urandom_range(1, 0) == 1) begin
        add_carrier(carrier, stamp);
        state[carrier] = 1;
      end
    end
    // zone event far ahead, for the reset to clear from the queue
    far_zone += 300;
    if (far_zone < counter_now() + 20000) begin
      far_zone = counter_now() + 20000;
    end
    push_expect(queue_entry(OPCODE_ZONE, 0, 1, far_zone), OKAY);
    wait_cycles($urandom_range(60, 0));
  endtask

  // chosen resets together at a random phase and minimum length, with an
  // access in flight
  task automatic reset_at_minimum(input bit core, input bit cfg, input logic [3:0] links, input string label);
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] state;
    logic [31:0] status;
    int level;
    #(random_phase());
    $display("RESET %s at cycle %0d", label, cycle);
    fork
      if (core) pulse_reset(RESET_CORE, CORE_RESET_CYCLES);
      if (cfg) pulse_reset(RESET_CFG, CFG_RESET_CYCLES);
      if (links[0]) pulse_reset(RESET_ING, ING_RESET_CYCLES);
      if (links[1]) pulse_reset(RESET_ING + 1, ING_RESET_CYCLES);
      if (links[2]) pulse_reset(RESET_ING + 2, ING_RESET_CYCLES);
      if (links[3]) pulse_reset(RESET_ING + 3, ING_RESET_CYCLES);
      if (!cfg) begin
        if ($urandom_range(1, 0) == 1) begin
          axi.read(REG_CARRIER_STATE, data, response);
        end else begin
          axi.write(REG_OVR_POWER_THRESHOLD, $urandom, 4'hF, response);
        end
        if (response != OKAY) begin
          fail($sformatf("%s: access in flight answered %0d", label, response));
        end
      end
    join
    if (core) begin
      time_valid = 0;
    end
    for (int n = 0; n < 4; n++) begin
      link_valid_percent[n] = 100;
    end

    // what each reset clears
    wait_cycles(8);
    if (core || cfg) begin
      read_queue_level(level);
      if (level != 0) begin
        fail($sformatf("%s: QUEUE_LEVEL %0d after the reset", label, level));
      end
    end
    if (cfg) begin
      expect_register(REG_CONTROL, 32'h0000_0300, 32'hFFFF_FFFF, {label, ": CONTROL"});
      write_register(REG_CONTROL, 32'(ramp_shift << 8));
    end
    if (core) begin
      check_fifos(16'hFFFF, 32'h0, 32'h0000_0006, {label, ": sticky FIFO bits"});
      read_status(status);
      if (status[STATUS_TIME_VALID]) begin
        fail($sformatf("%s: TIME_VALID set after the core reset", label));
      end
    end
    if (core || links != 0) begin
      logic [15:0] carriers;
      carriers = core ? 16'hFFFF : 16'(links[0] ? 16'h000F : 0) | 16'(links[1] ? 16'h00F0 : 0) |
                                    16'(links[2] ? 16'h0F00 : 0) | 16'(links[3] ? 16'hF000 : 0);
      wait_fifos_running(carriers, 400, {label, ": FIFOs after the reset"});
      check_fifo_levels(carriers, label);
    end
    read_carrier_state(state);
    check_block_works(pick_disabled(state), core, label);
  endtask

  task automatic run_reset_lengths();
    int sweep_points;
    watchdog_cycles = 60000;
    ovr_mode = 1;
    if (!$value$plusargs("sweep=%d", sweep_points)) begin
      sweep_points = 12;
    end
    power_up();
    links_random();
    configure_block(16'h4000);
    restart_time();
    wait_fifos_running(16'hFFFF, 400, "after power-up");

    // each reset alone and all together at the minimum length
    random_state();
    reset_at_minimum(1, 0, 4'b0000, "core_rst_n alone");
    random_state();
    reset_at_minimum(0, 1, 4'b0000, "cfg_rst_n alone");
    random_state();
    reset_at_minimum(0, 0, 4'b0001, "ing_rst_n0 alone");
    random_state();
    reset_at_minimum(0, 0, 4'b1000, "ing_rst_n3 alone");
    random_state();
    reset_at_minimum(1, 1, 4'b1111, "every reset together");

    // each cycle of a queue push, under the reset of either side
    sweep_push(RESET_CFG, sweep_points);
    sweep_push(RESET_CORE, sweep_points);

    // each cycle of a FIFO word crossing, under the reset of either side
    sweep_word(RESET_ING, 6);
    sweep_word(RESET_CORE, 6);
  endtask

  // The reset is asserted the given number of core cycles after the QUEUE_HI
  // write starts. An entry acknowledged before the reset must not play. Across
  // a core reset the slave answers after release, and the entry plays if and
  // only if that answer is OKAY.
  task automatic sweep_push(input int which, input int points);
    logic [1:0] response;
    logic [1:0] low_response;
    logic [15:0] state;
    logic [47:0] stamp;
    logic [47:0] fresh;
    int start;
    int asserted_at;
    realtime asserted_time;
    int answered_at;
    bit expect_played;
    int length;

    // sweep over the QUEUE_HI write and the entry's path to its pending slot,
    // about ten core cycles past the write response
    if (!time_valid) begin
      restart_time();
    end
    axi.write(REG_QUEUE_LO, 32'h0, 4'hF, low_response);
    axi.drive_point();
    start = cycle;
    axi.write(REG_QUEUE_HI, {OPCODE_ADD, 4'h0, 4'd13, 4'd0, 16'hFFFF}, 4'hF, response);
    length = cycle - start;
    if (points < length + 10) begin
      points = length + 10;
    end
    $display("SWEEP push %s: QUEUE_HI write takes %0d core cycles, %0d points", reset_name(which), length, points);

    for (int delay = 0; delay < points; delay++) begin
      if (!time_valid) begin
        restart_time();
      end
      read_carrier_state(state);
      if (state != 0) begin
        if (state[13]) drop_carrier(13, counter_now() + 40);
        if (state[12]) drop_carrier(12, counter_now() + 40);
        wait_cycles(60);
      end
      if (which == RESET_CORE) begin
        stamp = next_base + 48'h0000_0001_0000 + 160;
      end else begin
        stamp = counter_now() + 160;
      end
      axi.write(REG_QUEUE_LO, stamp[31:0], 4'hF, low_response);
      if (low_response != OKAY) begin
        fail($sformatf("QUEUE_LO write answered %0d", low_response));
      end
      axi.drive_point();
      start = cycle;
      asserted_at = -1;
      fork
        begin
          axi.write(REG_QUEUE_HI, {OPCODE_ADD, 4'h0, 4'd13, 4'd0, stamp[47:32]}, 4'hF, response);
          answered_at = cycle;
        end
        begin
          wait_until_cycle(start + delay);
          #(random_phase());
          asserted_at = cycle;
          asserted_time = $realtime;
          pulse_reset(which, which == RESET_CORE ? CORE_RESET_CYCLES : CFG_RESET_CYCLES);
        end
      join
      if (which == RESET_CORE) begin
        time_valid = 0;
        expect_played = axi.bvalid_rise_time > asserted_time && response == OKAY;
        if (response != OKAY && response != SLVERR) begin
          fail($sformatf("push swept by core_rst_n at +%0d answered %0d", delay, response));
        end
      end else begin
        expect_played = 0;
        write_register(REG_CONTROL, 32'(ramp_shift << 8));
      end
      $display("SWEEP push %s +%0d: %s %0d, entry %s", reset_name(which), delay,
               axi.aborted ? "aborted" : "answered", response, expect_played ? "kept" : "dropped");
      if (!time_valid) begin
        restart_time();
      end
      fresh = counter_now() + 60;
      add_carrier(12, fresh);
      wait_until_counter((stamp > fresh ? stamp : fresh) + 10);
      read_carrier_state(state);
      if (state[12] != 1) begin
        fail($sformatf("push swept by %s at +%0d: a new add of carrier 12 did not play (CARRIER_STATE 0x%04h)",
                       reset_name(which), delay, state));
      end
      if (state[13] != expect_played) begin
        fail($sformatf("push swept by %s at +%0d: carrier 13 %s, but the entry was %s",
                       reset_name(which), delay, state[13] ? "enabled" : "not enabled",
                       expect_played ? "answered OKAY after the release" : "to be dropped"));
      end
    end
  endtask

  // A word written on the ing_clk0 edge in cycle u is counted from u + 3.
  // The reset is asserted in each cycle from u - 1 to u + 4.
  task automatic sweep_word(input int which, input int points);
    int edge_cycle;
    int seen_at;
    logic [15:0] state;
    for (int delay = -1; delay < points - 1; delay++) begin
      if (!time_valid) begin
        restart_time();
      end
      read_carrier_state(state);
      if (!state[0]) begin
        add_carrier(0, counter_now() + 40);
        wait_cycles(60);
      end
      edge_cycle = ing_next_rise[0];
      if (edge_cycle + delay - 2 < cycle) begin
        edge_cycle += 12;
      end
      wait_until_cycle(edge_cycle + delay - 1);
      #(period_ns * 0.5 + random_phase());
      pulse_reset(which, which == RESET_CORE ? CORE_RESET_CYCLES : ING_RESET_CYCLES);
      if (which == RESET_CORE) begin
        time_valid = 0;
      end
      wait_fifos_running(16'h000F, 400, $sformatf("word swept by %s at %0d", reset_name(which), delay));
      check_fifo_levels(16'h000F, $sformatf("word swept by %s at %0d", reset_name(which), delay));
      if (which == RESET_CORE) begin
        check_block_works(0, 1, $sformatf("word swept by core_rst_n at %0d", delay));
      end else begin
        wait_dac_active(300, $sformatf("word swept by %s at %0d", reset_name(which), delay), seen_at);
      end
    end
  endtask

  // register map
  task automatic expect_slverr_read(input logic [15:0] address, input string label);
    logic [31:0] data;
    logic [1:0] response;
    read_response(address, data, response);
    if (response != SLVERR || data != 0) begin
      fail($sformatf("%s: read of 0x%04h answered %0d with 0x%08h, expected SLVERR and 0",
                     label, address, response, data));
    end
  endtask

  task automatic expect_write_response(input logic [15:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe, input logic [1:0] expected,
                                       input string label);
    logic [1:0] response;
    write_response(address, data, strobe, response);
    if (response != expected) begin
      fail($sformatf("%s: write of 0x%08h to 0x%04h with strobe %04b answered %0d, expected %0d",
                     label, data, address, strobe, response, expected));
    end
  endtask

  // ones, a pattern and zeros, each read back under the register mask
  task automatic check_read_write(input logic [15:0] address, input logic [31:0] mask, input string label);
    logic [31:0] patterns [3];
    patterns = '{32'hFFFF_FFFF, 32'hA5C3_5A3C, 32'h0000_0000};
    foreach (patterns[k]) begin
      write_register(address, patterns[k]);
      expect_register(address, patterns[k] & mask, 32'hFFFF_FFFF, label);
    end
  endtask

  // a read and a write of one register presented on the same cfg_clk edge
  task automatic read_during_write(input logic [15:0] address, input logic [31:0] new_value,
                                   input logic [31:0] after_value, input logic [31:0] mask,
                                   input string label);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0] read_result;
    logic [1:0] write_result;
    read_register(address, old_value);
    axi.drive_point();
    fork
      axi.read(address, data, read_result);
      axi.write(address, new_value, 4'hF, write_result);
    join
    if (read_result != OKAY || write_result != OKAY) begin
      fail($sformatf("%s: read and write in one cycle answered %0d and %0d", label, read_result, write_result));
    end
    if ((data & mask) != (old_value & mask)) begin
      fail($sformatf("%s: read beside a write returned 0x%08h, expected the old value 0x%08h",
                     label, data & mask, old_value & mask));
    end
    expect_register(address, after_value, mask, {label, " after the write"});
  endtask

  task automatic run_axi_map();
    logic [31:0] data;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] status;
    logic [15:0] state;
    int level;
    logic [15:0] unmapped [15];
    int sticky_bits [5];

    watchdog_cycles = 40000;
    ovr_mode = 1;
    power_up();

    // reset values
    expect_register(REG_ID, 32'h5344_0001, 32'hFFFF_FFFF, "ID");
    expect_register(REG_CONTROL, 32'h0000_0300, 32'hFFFF_FFFF, "CONTROL reset value");
    expect_register(REG_TIME_LOAD_LO, 32'h0, 32'hFFFF_FFFF, "TIME_LOAD_LO reset value");
    expect_register(REG_TIME_LOAD_HI, 32'h0, 32'hFFFF_FFFF, "TIME_LOAD_HI reset value");
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    expect_register(REG_QUEUE_LEVEL, 32'h0, 32'hFFFF_FFFF, "QUEUE_LEVEL reset value");
    expect_register(REG_ZONE, 32'h0, 32'hFFFF_FFFF, "ZONE reset value");
    expect_register(REG_CARRIER_STATE, 32'h0, 32'hFFFF_FFFF, "CARRIER_STATE reset value");
    expect_register(REG_OVR_CONTROL, 32'h0, 32'hFFFF_FFFF, "OVR_CONTROL reset value");
    expect_register(REG_OVR_PEAK_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "OVR_PEAK_THRESHOLD reset value");
    expect_register(REG_OVR_POWER_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "OVR_POWER_THRESHOLD reset value");
    expect_register(REG_CAPTURE_CONTROL, 32'h0, 32'hFFFF_FFFF, "CAPTURE_CONTROL reset value");
    expect_register(REG_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS reset value");
    for (int carrier = 0; carrier < 16; carrier++) begin
      expect_register(nco_freq_address(carrier), 32'h0, 32'hFFFF_FFFF, $sformatf("NCO_FREQ %0d reset value", carrier));
      expect_register(nco_phase_address(carrier), 32'h0, 32'hFFFF_FFFF, $sformatf("NCO_PHASE %0d reset value", carrier));
      expect_register(fifo_status_address(carrier), 32'h0, 32'hFFFF_FFFF, $sformatf("FIFO_STATUS %0d with idle links", carrier));
    end
    check_equalizer_defaults("after power-up");

    // read and write under each register's mask
    check_read_write(REG_TIME_LOAD_LO, 32'hFFFF_FFFF, "TIME_LOAD_LO");
    check_read_write(REG_TIME_LOAD_HI, 32'h0000_FFFF, "TIME_LOAD_HI");
    ovr_mode = 0;
    check_read_write(REG_OVR_CONTROL, 32'h0000_0F03, "OVR_CONTROL");
    check_read_write(REG_OVR_PEAK_THRESHOLD, 32'hFFFF_FFFF, "OVR_PEAK_THRESHOLD");
    check_read_write(REG_OVR_POWER_THRESHOLD, 32'hFFFF_FFFF, "OVR_POWER_THRESHOLD");
    wait_cycles(12);
    clear_status(32'h1 << STATUS_OVR_PEAK | 32'h1 << STATUS_OVR_POWER);
    ovr_mode = 1;
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'h0000_0F00, 32'hFFFF_FFFF, "CONTROL without ARM");
    write_register(REG_CAPTURE_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CAPTURE_CONTROL, 32'h03FF_0000, 32'hFFFF_FFFF, "CAPTURE_CONTROL without ARM");
    write_register(REG_CAPTURE_CONTROL, 32'h0);
    for (int set = 0; set < 4; set++) begin
      for (int word = 0; word < 13; word++) begin
        if (word == 6 || word == 7) continue;
        write_register(eq_address(set, word), 32'hFFFF_0000 | 32'(set << 12 | word << 8 | 8'h81));
      end
    end
    for (int set = 0; set < 4; set++) begin
      for (int word = 0; word < 13; word++) begin
        if (word == 6 || word == 7) continue;
        expect_register(eq_address(set, word), 32'(set << 12 | word << 8 | 8'h81), 32'hFFFF_FFFF,
                        $sformatf("EQ_COEF set %0d word %0d", set, word));
      end
    end
    restore_equalizer_defaults();

    // partition words of all four partitions
    for (int carrier = 0; carrier < 16; carrier++) begin
      write_register(nco_freq_address(carrier), 32'h1000_0001 * 32'(carrier + 1));
      write_register(nco_phase_address(carrier), ~(32'h0101_0101 * 32'(carrier + 3)));
    end
    // a lane that is not built reads 0
    for (int carrier = 0; carrier < 16; carrier++) begin
      expect_register(nco_freq_address(carrier), is_built(carrier) ? 32'h1000_0001 * 32'(carrier + 1) : 32'h0,
                      32'hFFFF_FFFF, $sformatf("NCO_FREQ %0d", carrier));
      expect_register(nco_phase_address(carrier), is_built(carrier) ? ~(32'h0101_0101 * 32'(carrier + 3)) : 32'h0,
                      32'hFFFF_FFFF, $sformatf("NCO_PHASE %0d", carrier));
      write_register(fifo_status_address(carrier), 32'hFFFF_FFFF);
      expect_register(fifo_status_address(carrier), 32'h0, 32'hFFFF_FFFF,
                      $sformatf("FIFO_STATUS %0d after writing ones", carrier));
    end
    for (int partition = 0; partition < 4; partition++) begin
      expect_slverr_read(partition_address(partition, 3), "partition word 3");
      expect_slverr_read(partition_address(partition, 15), "partition word 15");
      expect_slverr_read(partition_address(partition, 16), "partition word 16");
      expect_write_response(partition_address(partition, 7), 32'h1, 4'hF, SLVERR, "partition word 7");
    end

    // SLVERR cases
    write_register(REG_TIME_LOAD_LO, 32'h1234_5678);
    expect_write_response(REG_TIME_LOAD_LO, 32'h1111_1111, 4'b0111, SLVERR, "partial strobe");
    expect_write_response(REG_TIME_LOAD_LO, 32'h1111_1111, 4'b1000, SLVERR, "partial strobe");
    expect_write_response(REG_TIME_LOAD_LO, 32'h1111_1111, 4'b0000, SLVERR, "empty strobe");
    expect_register(REG_TIME_LOAD_LO, 32'h1234_5678, 32'hFFFF_FFFF, "TIME_LOAD_LO after refused writes");
    expect_write_response(REG_QUEUE_LO, 32'h0000_1000, 4'hF, OKAY, "QUEUE_LO");
    expect_write_response(REG_QUEUE_HI, {OPCODE_ADD, 28'h0}, 4'b0111, SLVERR, "push with a partial strobe");
    wait_cycles(20);
    read_queue_level(level);
    if (level != 0) begin
      fail($sformatf("QUEUE_LEVEL %0d after a refused push", level));
    end
    unmapped = '{16'h0030, 16'h0034, 16'h003C, 16'h004C, 16'h0058, 16'h005C, 16'h0100, 16'h0300,
                 16'h0C00, 16'h0FFC, 16'h3000, 16'h3FFC, 16'h5000, 16'h8000, 16'hFFFC};
    foreach (unmapped[k]) begin
      expect_slverr_read(unmapped[k], "unmapped address");
      expect_write_response(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped address");
    end
    expect_write_response(REG_ID, 32'h0, 4'hF, OKAY, "write to ID");
    expect_register(REG_ID, 32'h5344_0001, 32'hFFFF_FFFF, "ID after a write");
    expect_write_response(REG_QUEUE_LEVEL, 32'hFF, 4'hF, OKAY, "write to QUEUE_LEVEL");
    expect_write_response(REG_ZONE, 32'h3, 4'hF, OKAY, "write to ZONE");
    expect_register(REG_ZONE, 32'h0, 32'hFFFF_FFFF, "ZONE after a write");
    expect_write_response(REG_CARRIER_STATE, 32'hFFFF, 4'hF, OKAY, "write to CARRIER_STATE");
    expect_register(REG_CARRIER_STATE, 32'h0, 32'hFFFF_FFFF, "CARRIER_STATE after a write");
    expect_write_response(REG_CAPTURE_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "write to CAPTURE_STATUS");
    expect_register(REG_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS after a write");
    expect_write_response(REG_TIME_NOW_LO, 32'hFFFF_FFFF, 4'hF, OKAY, "write to TIME_NOW_LO");

    // time base, with TIME_NOW_HI following the low word's carry
    configure_block(16'h4000);
    start_time(48'h1234_FFFF_FE80);
    wait_until_counter(48'h1235_0000_0010);
    check_time();

    // sticky STATUS bits and write-one-to-clear
    ovr_mode = 0;
    add_carrier(0, counter_now() - 100);
    wait_cycles(30);
    add_carrier(0, counter_now() + 40);
    push_expect(queue_entry(4'h5, 1, 0, counter_now() + 40), OKAY);
    write_register(REG_OVR_PEAK_THRESHOLD, 32'h0);
    write_register(REG_OVR_POWER_THRESHOLD, 32'h0);
    write_register(REG_OVR_CONTROL, 32'h0000_0403);
    wait_cycles(80);
    write_register(REG_OVR_CONTROL, 32'h0000_0400);
    wait_cycles(20);
    read_status(status);
    if ((status & 32'h0000_0371) != 32'h0000_0371) begin
      fail($sformatf("STATUS 0x%08h, expected TIME_VALID, LATE, IGNORED, BAD_OPCODE, OVR_PEAK and OVR_POWER set", status));
    end
    sticky_bits = '{STATUS_LATE, STATUS_IGNORED, STATUS_BAD_OPCODE, STATUS_OVR_PEAK, STATUS_OVR_POWER};
    write_register(REG_STATUS, 32'h0000_0003);
    expect_register(REG_STATUS, 32'h0000_0371, 32'hFFFF_FFFF, "STATUS after writing its read-only bits");
    foreach (sticky_bits[k]) begin
      int bit_index;
      logic [31:0] status_seen;
      bit_index = sticky_bits[k];
      read_status(status_seen);
      write_register(REG_STATUS, 32'h1 << bit_index);
      expect_register(REG_STATUS, status_seen & ~(32'h1 << bit_index), 32'hFFFF_FFFF,
                      $sformatf("STATUS after clearing bit %0d", bit_index));
    end
    ovr_mode = 1;

    // a read beside a write returns the old value
    add_carrier(1, counter_now() - 100);
    wait_cycles(30);
    expect_register(REG_STATUS, 32'h0000_0011, 32'hFFFF_FFFF, "STATUS after a late event");
    read_during_write(REG_STATUS, 32'h0000_0010, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS");
    read_during_write(REG_OVR_PEAK_THRESHOLD, 32'hCAFE_F00D, 32'hCAFE_F00D, 32'hFFFF_FFFF, "OVR_PEAK_THRESHOLD");
    read_during_write(REG_TIME_LOAD_LO, 32'h8765_4321, 32'h8765_4321, 32'hFFFF_FFFF, "TIME_LOAD_LO");
    read_during_write(nco_freq_address(5), 32'h0BAD_CAFE, 32'h0BAD_CAFE, 32'hFFFF_FFFF, "NCO_FREQ 5");
    read_during_write(ramp_address(2, 99, 1), 32'h7654_3210, 32'h7654_3210, 32'hFFFF_FFFF, "ramp high half");

    // ramp window halves while partitions 0 and 1 ramp every 8 cycles
    ramp_shift = 3;
    write_register(REG_CONTROL, 32'(ramp_shift << 8));
    for (int carrier = 4; carrier < 8; carrier++) begin
      if (is_built(carrier)) begin
        add_carrier(carrier, counter_now() + 40);
      end
    end
    wait_cycles(60);

    // one partition 0 word read at each phase of the lane ramp reads
    write_ramp_step(0, 250, {$urandom, $urandom});
    read_register(ramp_address(0, 250, 0), low_word);
    read_register(ramp_address(0, 250, 1), high_word);
    for (int delay = 0; delay < 8; delay++) begin
      wait_cycles(delay);
      expect_register(ramp_address(0, 250, delay % 2), delay % 2 == 0 ? low_word : high_word, 32'hFFFF_FFFF,
                      $sformatf("ramp 0 step 250 read %0d cycles after the last", delay));
    end
    for (int step = 0; step < 4; step++) begin
      for (int partition = 0; partition < 4; partition++) begin
        check_ramp_halves(partition, 10 + 37 * step + partition);
      end
    end
    read_carrier_state(state);
    if (state[7:0] != (built_mask() & 16'h00FF)) begin
      fail($sformatf("CARRIER_STATE 0x%04h during the ramp, expected the carriers of partitions 0 and 1", state));
    end
    ramp_shift = 15;
    write_register(REG_CONTROL, 32'(ramp_shift << 8));

    // capture window reads while capture is idle
    read_register(CAPTURE_BASE, data);
    expect_write_response(CAPTURE_BASE, ~data, 4'hF, OKAY, "write to the capture window");
    expect_register(CAPTURE_BASE, data, 32'hFFFF_FFFF, "capture window after a write");
  endtask

  // low half held, high half stores the word, reads return stored halves
  task automatic check_ramp_halves(input int partition, input int step);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] first;
    logic [31:0] second;
    read_register(ramp_address(partition, step, 0), low);
    read_register(ramp_address(partition, step, 1), high);
    first = $urandom;
    second = $urandom;
    write_register(ramp_address(partition, step, 0), first);
    expect_register(ramp_address(partition, step, 0), low, 32'hFFFF_FFFF,
                    $sformatf("ramp %0d step %0d low half before the high half", partition, step));
    expect_register(ramp_address(partition, step, 1), high, 32'hFFFF_FFFF,
                    $sformatf("ramp %0d step %0d high half before its write", partition, step));
    write_register(ramp_address(partition, step, 1), second);
    expect_register(ramp_address(partition, step, 0), first, 32'hFFFF_FFFF,
                    $sformatf("ramp %0d step %0d low half", partition, step));
    expect_register(ramp_address(partition, step, 1), second, 32'hFFFF_FFFF,
                    $sformatf("ramp %0d step %0d high half", partition, step));
  endtask

  // equalizer reset values from the coefficient package
  task automatic check_equalizer_defaults(input string label);
    for (int set = 0; set < 4; set++) begin
      for (int tap = 0; tap < 11; tap++) begin
        expect_register(eq_address(set, tap < 6 ? tap : tap + 2),
                        32'(unsigned'(duc_coef_pkg::EQ_DEFAULT[set][tap])), 32'hFFFF_FFFF,
                        $sformatf("%s: EQ_COEF set %0d tap %0d", label, set, tap));
      end
    end
  endtask

  task automatic restore_equalizer_defaults();
    for (int set = 0; set < 4; set++) begin
      for (int tap = 0; tap < 11; tap++) begin
        write_register(eq_address(set, tap < 6 ? tap : tap + 2),
                       32'(unsigned'(duc_coef_pkg::EQ_DEFAULT[set][tap])));
      end
    end
  endtask

  // entry that sets only IGNORED and leaves all carriers unchanged
  task automatic expect_ignored(input logic [63:0] entry, input string label);
    logic [15:0] previous;
    logic [15:0] state;
    logic [31:0] status;
    read_carrier_state(previous);
    push_expect(entry, OKAY);
    wait_cycles(70);
    read_status(status);
    read_carrier_state(state);
    if (!status[STATUS_IGNORED] || status[STATUS_LATE] || state != previous) begin
      fail($sformatf("%s: STATUS 0x%08h, CARRIER_STATE 0x%04h, expected IGNORED alone and 0x%04h",
                     label, status, state, previous));
    end
    clear_status(32'h1 << STATUS_IGNORED);
  endtask

  // event queue and scheduler
  task automatic run_queue_events();
    logic [47:0] base;
    logic [47:0] far;
    logic [15:0] state;
    logic [31:0] status;
    logic [1:0] response;
    int level;
    int taken;

    watchdog_cycles = 30000;
    ovr_mode = 1;
    power_up();
    configure_block(16'h4000);
    start_time(48'h0000_0040_0100);

    // QUEUE_LEVEL as ten events of one carrier play: two wait in its
    // pending slots, two in the scheduler's read stage, the rest in the queue
    base = counter_now() + 400;
    for (int k = 0; k < 10; k++) begin
      push_expect(queue_entry(k % 2 == 0 ? OPCODE_ADD : OPCODE_DROP, 1, 0, base + 130 * k), OKAY);
    end
    wait_cycles(20);
    read_queue_level(level);
    if (level != 6) begin
      fail($sformatf("QUEUE_LEVEL %0d with ten entries for one carrier, expected 6", level));
    end
    for (int k = 0; k < 10; k++) begin
      wait_until_counter(base + 130 * k + 60);
      read_queue_level(level);
      if (level != (k < 6 ? 5 - k : 0)) begin
        fail($sformatf("QUEUE_LEVEL %0d after event %0d played, expected %0d", level, k, k < 6 ? 5 - k : 0));
      end
      read_carrier_state(state);
      if (state[1] != (k % 2 == 0)) begin
        fail($sformatf("carrier 1 %s after event %0d (%s)", state[1] ? "enabled" : "disabled", k,
                       k % 2 == 0 ? "add" : "drop"));
      end
    end
    read_status(status);
    if (status[9:4] != 0) begin
      fail($sformatf("STATUS 0x%08h after ordinary events", status));
    end

    // bad opcodes are discarded
    push_expect(queue_entry(4'h0, 4, 0, counter_now() + 100), OKAY);
    push_expect(queue_entry(4'h4, 4, 0, counter_now() + 100), OKAY);
    push_expect(queue_entry(4'hF, 5, 0, counter_now() + 100), OKAY);
    wait_cycles(150);
    read_status(status);
    if (!status[STATUS_BAD_OPCODE]) begin
      fail("BAD_OPCODE not set after opcodes 0, 4 and 15");
    end
    read_carrier_state(state);
    read_queue_level(level);
    if (state != 0 || level != 0) begin
      fail($sformatf("after bad opcodes: CARRIER_STATE 0x%04h, QUEUE_LEVEL %0d, expected 0 and 0", state, level));
    end
    clear_status(32'h1 << STATUS_BAD_OPCODE);

    // a late event plays at once
    add_carrier(4, counter_now() - 1000);
    wait_cycles(30);
    read_status(status);
    read_carrier_state(state);
    if (!status[STATUS_LATE] || !state[4]) begin
      fail($sformatf("late add: LATE %0b, carrier 4 %0b, expected both set", status[STATUS_LATE], state[4]));
    end
    clear_status(32'h1 << STATUS_LATE);

    // an add to an active carrier and a drop to a dropped one are ignored
    add_carrier(4, counter_now() + 40);
    wait_cycles(70);
    read_status(status);
    read_carrier_state(state);
    if (!status[STATUS_IGNORED] || !state[4] || status[STATUS_LATE]) begin
      fail($sformatf("add to an active carrier: STATUS 0x%08h, carrier 4 %0b", status, state[4]));
    end
    clear_status(32'h1 << STATUS_IGNORED);
    drop_carrier(8, counter_now() + 40);
    wait_cycles(70);
    read_status(status);
    read_carrier_state(state);
    if (!status[STATUS_IGNORED] || state[8]) begin
      fail($sformatf("drop to a dropped carrier: STATUS 0x%08h, carrier 8 %0b", status, state[8]));
    end
    clear_status(32'h1 << STATUS_IGNORED);

    // adds and drops for carriers not built are discarded in all partitions
    for (int carrier = 0; carrier < 16; carrier++) begin
      if (!is_built(carrier)) begin
        expect_ignored(queue_entry(OPCODE_ADD, carrier, 0, counter_now() + 40),
                       $sformatf("add for carrier %0d, which is not built", carrier));
        expect_ignored(queue_entry(OPCODE_DROP, carrier, 0, counter_now() + 40),
                       $sformatf("drop for carrier %0d, which is not built", carrier));
      end
    end

    // both pending slots of each carrier not built, neither entry late
    read_carrier_state(state);
    base = counter_now() + 1500;
    for (int carrier = 0; carrier < 16; carrier++) begin
      if (!is_built(carrier)) begin
        add_carrier(carrier, base);
        drop_carrier(carrier, base + 100);
      end
    end
    for (int k = 0; k < 2; k++) begin
      logic [15:0] state_after;
      wait_until_counter(base + 100 * k + 50);
      read_status(status);
      read_carrier_state(state_after);
      if (!status[STATUS_IGNORED] || status[STATUS_LATE] || state_after != state) begin
        fail($sformatf("entry %0d of two for each absent carrier: STATUS 0x%08h, CARRIER_STATE 0x%04h, expected IGNORED without LATE and 0x%04h",
                       k, status, state_after, state));
      end
    end
    read_queue_level(level);
    if (level != 0) begin
      fail($sformatf("QUEUE_LEVEL %0d after the entries of absent carriers played", level));
    end
    clear_status(32'h1 << STATUS_IGNORED);

    // several targets on one timestamp commit together, without LATE
    base = counter_now() + 400;
    for (int carrier = 8; carrier < 16; carrier++) begin
      if (is_built(carrier)) begin
        add_carrier(carrier, base);
      end
    end
    push_expect(queue_entry(OPCODE_ZONE, 0, 3, base), OKAY);
    wait_until_counter(base + 10);
    read_carrier_state(state);
    read_status(status);
    if (state[15:8] != (built_mask() >> 8) || status[STATUS_LATE]) begin
      fail($sformatf("events on one timestamp: CARRIER_STATE 0x%04h, LATE %0b", state, status[STATUS_LATE]));
    end
    expect_register(REG_ZONE, 32'h3, 32'hFFFF_FFFF, "ZONE after a zone event");

    // add to a carrier on its way up is ignored in all partitions
    for (int carrier = 8; carrier < 16; carrier++) begin
      if (is_built(carrier)) begin
        expect_ignored(queue_entry(OPCODE_ADD, carrier, 0, counter_now() + 40),
                       $sformatf("add to carrier %0d on its way up", carrier));
      end
    end

    // two events of one target on one timestamp, the second a cycle later and late
    base = counter_now() + 300;
    add_carrier(5, base);
    drop_carrier(5, base);
    push_expect(queue_entry(OPCODE_ZONE, 0, 2, base), OKAY);
    push_expect(queue_entry(OPCODE_ZONE, 0, 1, base), OKAY);
    wait_until_counter(base + 10);
    read_carrier_state(state);
    read_status(status);
    if (state[5] || !status[STATUS_LATE] || status[STATUS_IGNORED]) begin
      fail($sformatf("add and drop on one timestamp: carrier 5 %0b, STATUS 0x%08h, expected disabled with LATE",
                     state[5], status));
    end
    expect_register(REG_ZONE, 32'h1, 32'hFFFF_FFFF, "ZONE after two zone events on one timestamp");
    clear_status(32'h1 << STATUS_LATE);

    // A drop and re-add of one carrier fill both its pending slots, and drops
    // of all other carriers follow on the re-add timestamp. None of them may
    // wait behind the queue head.
    add_carrier(0, counter_now() + 200);
    wait_cycles(240);
    read_carrier_state(state);
    base = counter_now() + 400;
    drop_carrier(0, base);
    add_carrier(0, base + 16);
    for (int carrier = 1; carrier < 16; carrier++) begin
      if (state[carrier]) begin
        drop_carrier(carrier, base + 16);
      end
    end
    wait_until_counter(base + 30);
    read_carrier_state(state);
    read_status(status);
    if (state != 16'h0001 || status[STATUS_LATE] || status[STATUS_IGNORED]) begin
      fail($sformatf("drop and re-add of carrier 0 with the other drops behind: CARRIER_STATE 0x%04h, STATUS 0x%08h, expected 0x0001 and no flag",
                     state, status));
    end

    // full queue (two pending, two in the read stage, 64 queued) refuses a push
    far = counter_now() + 1000000;
    taken = 0;
    for (int k = 0; k < 69; k++) begin
      push(queue_entry(k % 2 == 0 ? OPCODE_ADD : OPCODE_DROP, 9, 0, far + 300 * k), response);
      if (response == OKAY) begin
        taken++;
      end else if (k < 68) begin
        fail($sformatf("push %0d of one carrier's entries refused (%0d)", k, response));
      end
    end
    if (response != SLVERR) begin
      fail($sformatf("push to a full queue answered %0d, expected SLVERR", response));
    end
    read_queue_level(level);
    if (level != 64 || taken != 68) begin
      fail($sformatf("full queue: QUEUE_LEVEL %0d and %0d pushes taken, expected 64 and 68", level, taken));
    end
    read_status(status);
    if (!status[STATUS_PUSH_ERROR]) begin
      fail("PUSH_ERROR not set by a push to a full queue");
    end
    clear_status(32'h1 << STATUS_PUSH_ERROR);
    expect_register(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after clearing PUSH_ERROR");

    // a configuration reset empties the queue and the pending slots
    pulse_reset(RESET_CFG, CFG_RESET_CYCLES);
    wait_cfg_edges(8);
    read_queue_level(level);
    if (level != 0) begin
      fail($sformatf("QUEUE_LEVEL %0d after cfg_rst_n, expected 0", level));
    end
    write_register(REG_CONTROL, 32'(ramp_shift << 8));
    base = counter_now() + 200;
    add_carrier(1, base);
    add_carrier(5, base);
    wait_until_counter(base + 10);
    read_carrier_state(state);
    if (!state[1] || !state[5]) begin
      fail($sformatf("CARRIER_STATE 0x%04h after the queue was emptied, expected carriers 1 and 5 up", state));
    end
    read_status(status);
    if (status[STATUS_IGNORED] || status[STATUS_LATE]) begin
      fail($sformatf("STATUS 0x%08h after the queue was emptied", status));
    end
  endtask

  // overrange monitor and capture
  int first_flag_cycle = -1;
  bit watch_first_flag = 0;

  always @(negedge core_clk) begin
    if (watch_first_flag && dac_ovr && first_flag_cycle < 0) begin
      first_flag_cycle = cycle;
    end
  end

  // dac_ovr checks pause for 12 cycles after the monitor registers are written,
  // to let the core side take the new values.
  task automatic set_overrange(input bit peak, input bit power, input int exponent,
                               input logic [31:0] peak_level, input logic [31:0] power_level);
    ovr_check_from = 32'h7FFF_FFFF;
    write_register(REG_OVR_PEAK_THRESHOLD, peak_level);
    write_register(REG_OVR_POWER_THRESHOLD, power_level);
    write_register(REG_OVR_CONTROL, 32'(exponent << 8) | 32'(power) << 1 | 32'(peak));
    peak_enable = peak;
    power_enable = power;
    window_exponent = exponent;
    peak_threshold = peak_level;
    power_threshold = power_level;
    ovr_check_from = cycle + 12;
  endtask

  task automatic overrange_phase(input string label, input int length);
    int hits_before;
    int expected_hits;
    int start;
    hits_before = ovr_hits;
    start = cycle;
    wait_cycles(length);
    expected_hits = 0;
    for (int t = start + 20; t < cycle - 6; t++) begin
      if (history_checked[t % HISTORY] && history_expect[t % HISTORY]) begin
        expected_hits++;
      end
    end
    $display("OVERRANGE %s: %0d flags in %0d cycles, %0d expected from the samples",
             label, ovr_hits - hits_before, length, expected_hits);
    if (expected_hits == 0) begin
      fail($sformatf("overrange %s: the thresholds gave no detection to check", label));
    end
  endtask

  function automatic longint unsigned history_energy(int at_cycle);
    return energy(history_i[at_cycle % HISTORY], history_q[at_cycle % HISTORY]);
  endfunction

  // one capture ring entry against the observed sample
  task automatic check_ring(input int trigger_index, input int trigger_cycle, input int offset,
                            input string label);
    logic [31:0] data;
    int at;
    int index;
    at = trigger_cycle + offset;
    index = ((trigger_index + offset) % 1024 + 1024) % 1024;
    read_register(CAPTURE_BASE + 16'(4 * index), data);
    if (data != {history_q[at % HISTORY], history_i[at % HISTORY]}) begin
      int found;
      found = -99;
      for (int shift = -12; shift <= 12; shift++) begin
        if (data == {history_q[(at + shift) % HISTORY], history_i[(at + shift) % HISTORY]}) begin
          found = shift;
          break;
        end
      end
      fail($sformatf("%s: ring entry %0d (trigger offset %0d) holds I %0d Q %0d, expected the sample of cycle %0d, I %0d Q %0d%s",
                     label, index, offset, $signed(data[15:0]), $signed(data[31:16]), at,
                     $signed(history_i[at % HISTORY]), $signed(history_q[at % HISTORY]),
                     found == -99 ? "" : $sformatf("; it equals the sample %0d cycles later", found)));
    end
  endtask

  task automatic wait_capture_frozen(input int timeout, output logic [31:0] status);
    int start;
    start = cycle;
    forever begin
      read_register(REG_CAPTURE_STATUS, status);
      if (status[2]) begin
        return;
      end
      if (cycle > start + timeout) begin
        fail($sformatf("capture not frozen %0d cycles after arming (CAPTURE_STATUS 0x%08h)", timeout, status));
        return;
      end
      wait_cycles(20);
    end
  endtask

  task automatic run_overrange_capture();
    longint unsigned total;
    longint unsigned mean;
    longint unsigned largest;
    logic [31:0] peak_level;
    logic [31:0] power_level;
    logic [31:0] status;
    int seen_at;
    int trigger_index;
    int trigger_cycle;
    int offsets [12];
    logic [47:0] stamp;

    watchdog_cycles = 40000;
    ovr_mode = 1;
    power_up();
    links_random();
    configure_block(16'h7000);
    for (int carrier = 0; carrier < 8; carrier++) begin
      write_register(nco_freq_address(carrier), 32'h0900_0000 * 32'(carrier + 1));
    end
    start_time(48'h0000_0050_0007);
    stamp = counter_now() + 80;
    for (int carrier = 0; carrier < 8; carrier++) begin
      if (is_built(carrier)) begin
        add_carrier(carrier, stamp);
      end
    end
    wait_dac_active(400, "carriers of partitions 0 and 1", seen_at);
    wait_cycles(600);

    // thresholds from the levels seen
    total = 0;
    largest = 0;
    for (int t = cycle - 512; t < cycle; t++) begin
      total += history_energy(t);
      if (history_energy(t) > largest) begin
        largest = history_energy(t);
      end
    end
    mean = total / 512;
    peak_level = 32'(mean * 2);
    power_level = 32'(mean);
    $display("OVERRANGE levels: mean energy %0d, largest %0d", mean, largest);
    if (mean == 0 || largest > 64'hFFFF_FFFF) begin
      fail("overrange: the DAC levels give no usable threshold");
    end

    // detection against the testbench detector on the same samples
    ovr_mode = 2;
    set_overrange(1, 0, 4, peak_level, power_level);
    overrange_phase("peak", 500);
    set_overrange(0, 1, 4, peak_level, power_level);
    overrange_phase("power, 16-sample windows", 500);
    set_overrange(1, 1, 2, peak_level, power_level);
    overrange_phase("peak and power, exponent 2 taken as 4", 400);
    set_overrange(0, 1, 6, peak_level, power_level);
    overrange_phase("power, 64-sample windows", 700);
    set_overrange(0, 1, 15, peak_level, power_level - power_level / 8);
    overrange_phase("power, exponent 15 taken as 10", 2200);
    read_status(status);
    if (!status[STATUS_OVR_PEAK] || !status[STATUS_OVR_POWER]) begin
      fail($sformatf("STATUS 0x%08h: OVR_PEAK and OVR_POWER expected after detections", status));
    end
    clear_status(32'h1 << STATUS_OVR_PEAK | 32'h1 << STATUS_OVR_POWER);

    // capture armed, triggered by the first flag, frozen after 100 more samples
    set_overrange(0, 0, 4, peak_level, power_level);
    write_register(REG_CAPTURE_CONTROL, 32'(100 << 16) | 32'h1);
    wait_cycles(20);
    expect_register(REG_CAPTURE_STATUS, 32'h1, 32'h0000_0007, "CAPTURE_STATUS while armed");
    expect_slverr_read(CAPTURE_BASE + 16'h0014, "capture window while armed");

    // The ring restarts on arming. It is left to fill before the trigger to
    // make all its entries hold observed samples.
    wait_cycles(1100);
    first_flag_cycle = -1;
    watch_first_flag = 1;
    set_overrange(1, 0, 4, peak_level, power_level);
    wait_capture_frozen(600, status);
    watch_first_flag = 0;
    trigger_index = int'(status[25:16]);
    trigger_cycle = first_flag_cycle - 5;
    $display("CAPTURE trigger: flag in cycle %0d, ring index %0d, CAPTURE_STATUS 0x%08h",
             first_flag_cycle, trigger_index, status);
    if (status[2:0] != 3'b110) begin
      fail($sformatf("CAPTURE_STATUS 0x%08h after the post-trigger count, expected triggered and frozen", status));
    end
    expect_register(REG_CAPTURE_CONTROL, 32'(100 << 16), 32'hFFFF_FFFF, "CAPTURE_CONTROL after the trigger");
    offsets = '{0, 1, -1, 2, -2, 100, 99, -923, -922, -500, 50, -5};
    foreach (offsets[k]) begin
      check_ring(trigger_index, trigger_cycle, offsets[k], "frozen ring");
    end
    for (int k = 0; k < 6; k++) begin
      check_ring(trigger_index, trigger_cycle, $urandom_range(1023, 0) - 923, "frozen ring");
    end
    wait_cycles(300);
    check_ring(trigger_index, trigger_cycle, 0, "ring frozen after more flags");
    check_ring(trigger_index, trigger_cycle, 100, "ring frozen after more flags");

    // re-armed with a long post-trigger count, reads refused until frozen
    set_overrange(0, 0, 4, peak_level, power_level);
    write_register(REG_CAPTURE_CONTROL, 32'(1000 << 16) | 32'h1);
    wait_cycles(100);
    first_flag_cycle = -1;
    watch_first_flag = 1;
    set_overrange(1, 0, 4, peak_level, power_level);
    while (first_flag_cycle < 0) begin
      wait_cycles(10);
    end
    wait_cycles(60);
    expect_register(REG_CAPTURE_STATUS, 32'h2, 32'h0000_0007, "CAPTURE_STATUS during the post-trigger count");
    expect_slverr_read(CAPTURE_BASE + 16'h0100, "capture window during the post-trigger count");
    wait_capture_frozen(1400, status);
    watch_first_flag = 0;
    trigger_index = int'(status[25:16]);
    trigger_cycle = first_flag_cycle - 5;
    check_ring(trigger_index, trigger_cycle, 0, "second capture");
    check_ring(trigger_index, trigger_cycle, 1000, "second capture");
    check_ring(trigger_index, trigger_cycle, -23, "second capture");
    set_overrange(0, 0, 4, peak_level, power_level);
  endtask

  // ingest FIFO errors
  task automatic run_ingest_errors();
    logic [31:0] status;
    int edges;

    watchdog_cycles = 30000;
    ovr_mode = 1;
    power_up();
    links_random();
    configure_block(16'h4000);
    start_time(48'h0000_0060_0000);
    wait_fifos_running(16'hFFFF, 400, "after power-up");
    check_fifos(16'hFFFF, 32'h1, 32'h7, "FIFOs running");
    check_fifo_levels(16'hFFFF, "FIFOs running");

    // a single missing word is absorbed
    link_gap[1] = 1;
    wait_cycles(80);
    check_fifos(16'h00F0, 32'h1, 32'h7, "link 1 after one missing word");

    // a link that stops underflows its FIFOs, which prime again
    link_gap[1] = 8;
    wait_cycles(100);
    check_fifos(16'h00F0, 32'h4, 32'h5, "link 1 stopped");
    wait_fifos_running(16'h00F0, 300, "link 1 after it resumed");
    check_fifos(16'h00F0, 32'h5, 32'h7, "link 1 after it resumed");
    for (int carrier = 4; carrier < 8; carrier++) begin
      write_register(fifo_status_address(carrier), 32'h4);
    end
    check_fifos(16'h00F0, 32'h1, 32'h7, "link 1 after clearing underflow");
    check_fifos(16'hFF0F, 32'h1, 32'h7, "other links while link 1 stopped");
    check_fifo_levels(16'hFFFF, "after the underflow");

    // link 2 clock at twice its rate for twelve periods overfills its FIFOs
    ing_burst[2] = 12;
    wait_cycles(160);
    check_fifos(16'h0F00, 32'h3, 32'h3, "link 2 after a burst");
    for (int carrier = 8; carrier < 12; carrier++) begin
      read_fifo_status(carrier, status);
      if (status[7:4] > 8) begin
        fail($sformatf("carrier %0d FIFO level %0d, more than its eight words", carrier, status[7:4]));
      end
      write_register(fifo_status_address(carrier), 32'h2);
    end
    check_fifos(16'h0F00, 32'h2, 32'h2, "overflow after writing one to it");
    check_fifos(16'hF0FF, 32'h1, 32'h7, "other links after the burst");
    pulse_reset(RESET_ING + 2, ING_RESET_CYCLES + 1);
    check_fifos(16'h0F00, 32'h0, 32'h2, "overflow after ing_rst_n2");
    wait_fifos_running(16'h0F00, 300, "link 2 after ing_rst_n2");
    check_fifos(16'h0F00, 32'h1, 32'h3, "link 2 after ing_rst_n2");
    check_fifo_levels(16'h0F00, "link 2 after ing_rst_n2");

    // a core reset clears both sticky bits while words keep arriving
    link_gap[1] = 8;
    ing_burst[2] = 12;
    wait_cycles(160);
    check_fifos(16'h00F0, 32'h4, 32'h4, "link 1 stopped again");
    check_fifos(16'h0F00, 32'h2, 32'h2, "link 2 after a second burst");
    pulse_reset(RESET_CORE, CORE_RESET_CYCLES + 4);
    time_valid = 0;
    check_fifos(16'hFFFF, 32'h0, 32'h6, "sticky bits after core_rst_n");
    wait_fifos_running(16'hFFFF, 400, "after core_rst_n");
    check_fifos(16'hFFFF, 32'h1, 32'h7, "FIFOs after core_rst_n");
    check_fifo_levels(16'hFFFF, "after core_rst_n");

    // a configuration reset leaves the sticky underflow bits alone
    for (int n = 0; n < 4; n++) begin
      link_gap[n] = 8;
    end
    wait_cycles(100);
    wait_fifos_running(16'hFFFF, 300, "links after they resumed");
    check_fifos(16'hFFFF, 32'h5, 32'h7, "every link after it resumed");
    pulse_reset(RESET_CFG, CFG_RESET_CYCLES);
    wait_cfg_edges(8);
    check_fifos(16'hFFFF, 32'h5, 32'h7, "underflow after cfg_rst_n");

    // Test mode runs cfg_clk_out and the ingest write clocks on core_clk, which
    // overfills the FIFOs. The mode is set while both clocks are low.
    @(negedge core_clk iff cfg_clk_out == 0);
    test_mode = 1;
    edges = cfg_edges;
    wait_cycles(48);
    edges = cfg_edges - edges;
    @(negedge core_clk);
    test_mode = 0;
    if (edges < 47) begin
      fail($sformatf("cfg_clk_out gave %0d edges in 48 core cycles of test mode", edges));
    end
    wait_cfg_edges(8);
    check_fifos(16'hFFFF, 32'h2, 32'h2, "overflow after test mode");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($urandom(seed));
    $display("RUN %s, core_clk period %0.6f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "workload": begin
        run_vectors("workload", 1, 0);
        check_partition0_controls();
      end
      "r1_same_timestamp": run_vectors("r1_same_timestamp", 0, 1);
      "r8_reversal": run_vectors("r8_reversal", 0, 0);
      "r9_wrap": run_vectors("r9_wrap", 0, 1);
      "r2_axi_core_reset": run_r2_axi_core_reset();
      "r3_resets": run_r3_resets();
      "reset_lengths": run_reset_lengths();
      "axi_map": run_axi_map();
      "queue_events": run_queue_events();
      "overrange_capture": run_overrange_capture();
      "ingest_errors": run_ingest_errors();
      default: begin
        if (test_name.len() > 7 && test_name.substr(0, 6) == "vectors") begin
          run_vectors(test_name.substr(8, test_name.len() - 1), 0, 0);
        end else begin
          fail($sformatf("unknown test %s", test_name));
        end
      end
    endcase
    finish_run();
  end

endmodule
