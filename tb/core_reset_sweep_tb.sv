`timescale 1ps/1ps

module core_reset_sweep_tb;

  // minimum reset lengths in cycles of the reset's clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int ING_RESET_CYCLES = 8;

  // core_clk, and ingest clocks at core_clk / 12 with separate phases
  localparam int CORE_HALF_PERIOD = 339;
  localparam int ING_HALF_PERIOD = 6 * 2 * CORE_HALF_PERIOD;
  localparam int ING_PHASE [4] = '{1250, 3010, 4700, 7330};

  // Each edge of core_rst_n comes a quarter cycle after a rising core_clk edge, clear of the
  // setup and hold window of every register, so that the clock stops and starts at the first
  // of the documented edges.
  localparam int RESET_PHASE = CORE_HALF_PERIOD / 2;
  localparam int STOP_EDGE = 2;
  localparam int START_EDGE = 5;

  // sweep window around the handshake and the response, in core cycles
  localparam int WINDOW_BEFORE = 3;
  localparam int WINDOW_AFTER = 16;

  // limits in core cycles
  localparam int ACCESS_LIMIT = 300;
  localparam int SETTLE_CYCLES = 48;
  localparam int RUN_LIMIT = 250000;
  localparam int RESPONSE_LIMIT = 2 * 12;

  // A bad-opcode entry taken by the scheduler sets BAD_OPCODE about eight cycles after it is
  // stored. A fall this long after the push's response leaves the entry time to be taken.
  localparam int TAKE_CYCLES = 12;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0018;
  localparam logic [15:0] REG_QUEUE_LEVEL = 16'h001C;
  localparam logic [15:0] REG_QUEUE_LO = 16'h0020;
  localparam logic [15:0] REG_QUEUE_HI = 16'h0024;
  localparam logic [15:0] REG_OVR_CONTROL = 16'h0040;
  localparam logic [15:0] REG_CAPTURE_CONTROL = 16'h0050;
  localparam logic [15:0] REG_CAPTURE_STATUS = 16'h0054;
  localparam logic [15:0] RAMP_PARTITION_1 = 16'h1800;
  localparam logic [31:0] ID_VALUE = 32'h5344_0001;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS bits
  localparam int TIME_VALID = 0;
  localparam int ARMED = 1;
  localparam int LATE = 4;
  localparam int IGNORED = 5;
  localparam int BAD_OPCODE = 6;
  localparam int PUSH_ERROR = 7;
  localparam int OVR_PEAK = 8;
  localparam int OVR_POWER = 9;

  // accesses under test
  localparam int KINDS = 5;
  localparam int STATUS_CLEAR = 0;
  localparam int CONTROL_WRITE = 1;
  localparam int CAPTURE_ARM = 2;
  localparam int QUEUE_PUSH = 3;
  localparam int RAMP_HIGH = 4;
  localparam string KIND_NAMES [KINDS] = '{"STATUS clear", "CONTROL write", "CAPTURE_CONTROL arm", "QUEUE_HI push",
    "ramp high half"};

  // The STATUS write clears OVR_PEAK and BAD_OPCODE and leaves OVR_POWER set.
  localparam logic [31:0] STATUS_CLEARED = 32'h0000_0140;
  localparam logic [31:0] STICKY_SET = 32'h0000_0340;
  localparam logic [31:0] CONTROL_VALUE = 32'h0000_0A01;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0300;
  localparam logic [31:0] CAPTURE_VALUE = 32'h0155_0001;

  // opcode 0 is discarded by the scheduler and sets BAD_OPCODE
  localparam logic [31:0] BAD_ENTRY_LO = 32'h0000_2000;
  localparam logic [31:0] BAD_ENTRY_HI = 32'h0000_0000;

  logic core_clk = 1'b0;
  logic [3:0] ing_clk = '0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [3:0] ing_rst_n = '0;

  logic [127:0] ing_data [4];
  logic [3:0] ing_valid = '0;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        cfg_clk_out;

  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        dac_ovr;
  logic [15:0] scan_out;

  sardana_duc dut (
    .ing0_data     (ing_data[0]),
    .ing0_valid    (ing_valid[0]),
    .ing_clk0      (ing_clk[0]),
    .ing_rst_n0    (ing_rst_n[0]),
    .ing1_data     (ing_data[1]),
    .ing1_valid    (ing_valid[1]),
    .ing_clk1      (ing_clk[1]),
    .ing_rst_n1    (ing_rst_n[1]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cfg_clk_out   (cfg_clk_out),
    .cfg_rst_n     (cfg_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sysref        (1'b0),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_ovr       (dac_ovr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .ing2_data     (ing_data[2]),
    .ing2_valid    (ing_valid[2]),
    .ing_clk2      (ing_clk[2]),
    .ing_rst_n2    (ing_rst_n[2]),
    .ing3_data     (ing_data[3]),
    .ing3_valid    (ing_valid[3]),
    .ing_clk3      (ing_clk[3]),
    .ing_rst_n3    (ing_rst_n[3])
  );

  // clocks
  always #(CORE_HALF_PERIOD) core_clk = !core_clk;

  // Both resets are asserted from unknown after time 0, since a variable that starts at 0 gives
  // no falling edge to an asynchronous reset whose clock is stopped.
  initial begin
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // idle links, reset once at the start
  for (genvar link = 0; link < 4; link++) begin : g_link
    initial begin
      ing_data[link] = '0;
      #(ING_PHASE[link]);
      forever begin
        ing_clk[link] = 1'b1;
        #(ING_HALF_PERIOD);
        ing_clk[link] = 1'b0;
        #(ING_HALF_PERIOD);
      end
    end

    initial begin
      repeat (ING_RESET_CYCLES) @(posedge ing_clk[link]);
      @(negedge ing_clk[link]);
      ing_rst_n[link] = 1'b1;
    end
  end

  // rising core_clk edges, and the swept core reset on chosen edges
  int cycle = 0;
  int fall_cycle = -1;
  int release_cycle = -1;
  always @(posedge core_clk) begin
    cycle++;
    if (cycle == fall_cycle) begin
      #(RESET_PHASE);
      core_rst_n = 1'b0;
    end else if (cycle == release_cycle) begin
      #(RESET_PHASE);
      core_rst_n = 1'b1;
    end
  end

  // failures of each kind, with the clock's and the offsets of OKAY answers not carried out
  int failures = 0;
  int kind_failures [KINDS];
  int clock_failures [KINDS];
  string undone_offsets [KINDS];
  int current_kind = -1;
  string current_offset = "";
  string current_point = "bring-up";

  function automatic void fail(string message);
    failures++;
    if (current_kind >= 0) begin
      kind_failures[current_kind]++;
    end
    $display("ERROR: %s: %s", current_point, message);
  endfunction

  function automatic void fail_clock(string message);
    fail(message);
    if (current_kind >= 0) begin
      clock_failures[current_kind]++;
    end
  endfunction

  function automatic void fail_undone(string message);
    fail(message);
    if (current_kind >= 0) begin
      undone_offsets[current_kind] = {undone_offsets[current_kind], " ", current_offset};
    end
  endfunction

  initial begin
    repeat (RUN_LIMIT) @(posedge core_clk);
    $display("CORE RESET SWEEP FAIL: no result in %0d core cycles, at %s", RUN_LIMIT, current_point);
    $fatal(1, "core reset sweep timed out");
  end

  // The master and the monitors poll at falling core_clk edges, where cfg_clk_out and the
  // slave's outputs are stable. A rise of cfg_clk_out since the last poll is a clock edge of
  // the master, and the poll before it samples the slave.
  logic cfg_previous = 1'b0;
  bit cfg_after_rise = 1'b0;
  bit cfg_before_rise = 1'b0;
  int rises_after_release = 0;

  // master state seen by the monitors
  bit point_active = 1'b0;
  bit access_active = 1'b0;
  bit access_is_write = 1'b0;
  bit access_finished = 1'b0;
  int start_cycle = -1;
  int handshake_cycle = -1;
  int handshake_edge = 0;
  int response_cycle = -1;

  // slave outputs held while cfg_clk_out is stopped, and its level after the fall
  logic [40:0] held_outputs;
  bit held_changed = 1'b0;
  logic level_at_fall;

  function automatic logic [40:0] slave_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
            s_axi_rdata};
  endfunction

  always @(negedge core_clk) begin
    cfg_after_rise = cfg_clk_out === 1'b1 && cfg_previous === 1'b0;
    cfg_before_rise = cfg_clk_out === 1'b0 && cfg_previous === 1'b1;
    cfg_previous = cfg_clk_out;
    if (cfg_after_rise && release_cycle >= 0 && cycle > release_cycle) begin
      rises_after_release++;
    end

    if (access_active && response_cycle < 0 && (access_is_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
      response_cycle = cycle;
    end

    // clock stop and restart around the swept reset
    if (point_active && fall_cycle >= 0) begin
      if (cycle == fall_cycle) begin
        level_at_fall = cfg_clk_out;
      end
      if (cycle == fall_cycle + STOP_EDGE - 1 && cfg_clk_out === level_at_fall) begin
        fail_clock($sformatf("cfg_clk_out stayed %b at core edge +1 after the fall of core_rst_n, expected a toggle",
                             cfg_clk_out));
      end
      if (cycle >= fall_cycle + STOP_EDGE && cycle < release_cycle + START_EDGE && cfg_clk_out !== 1'b0) begin
        fail_clock($sformatf("cfg_clk_out is %b at core edge +%0d after the fall of core_rst_n, expected stopped low",
                             cfg_clk_out, cycle - fall_cycle));
      end
      if (cycle == release_cycle + START_EDGE && !cfg_after_rise) begin
        fail_clock($sformatf("cfg_clk_out did not rise at core edge %0d after the release (level %b)", START_EDGE,
                             cfg_clk_out));
      end
      if (cycle == fall_cycle + STOP_EDGE - 1) begin
        held_outputs = slave_outputs();
        held_changed = 1'b0;
      end
      if (cycle >= fall_cycle + STOP_EDGE && cycle < release_cycle + START_EDGE && slave_outputs() !== held_outputs
          && !held_changed) begin
        held_changed = 1'b1;
        fail_clock($sformatf("slave outputs changed at core edge +%0d after the fall of core_rst_n, while cfg_clk_out is stopped",
                             cycle - fall_cycle));
      end
    end
  end

  // no cfg_clk_out phase shorter than a core_clk cycle
  time cfg_rise_time = 0;
  time cfg_fall_time = 0;
  always @(cfg_clk_out) begin
    if (point_active && cfg_clk_out === 1'b0 && $time - cfg_rise_time < 2 * CORE_HALF_PERIOD) begin
      fail_clock($sformatf("cfg_clk_out high for %0d ps only", $time - cfg_rise_time));
    end
    if (point_active && cfg_clk_out === 1'b1 && $time - cfg_fall_time < 2 * CORE_HALF_PERIOD) begin
      fail_clock($sformatf("cfg_clk_out low for %0d ps only", $time - cfg_fall_time));
    end
    if (cfg_clk_out === 1'b1) begin
      cfg_rise_time = $time;
    end else if (cfg_clk_out === 1'b0) begin
      cfg_fall_time = $time;
    end
  end

  // no response outside an access
  always @(negedge core_clk) begin
    #2;
    if (point_active && !access_active && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail($sformatf("bvalid %b, rvalid %b with no access in flight", s_axi_bvalid, s_axi_rvalid));
    end
  end

  task automatic poll();
    @(negedge core_clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) poll();
  endtask

  // One access on cfg_clk_out with bready and rready held high. A fall_after_start above 0
  // schedules the core reset that many core cycles after the edge that drives the request.
  task automatic access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                        input int fall_after_start, output logic [1:0] response, output logic [31:0] read_data);
    int deadline;
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    bit answer_now;
    logic [1:0] answer;
    logic [31:0] answer_data;

    response = 2'bxx;
    read_data = 'x;
    access_finished = 1'b0;
    deadline = cycle + ACCESS_LIMIT;
    do begin
      poll();
    end while (!cfg_after_rise && cycle < deadline);

    start_cycle = cycle;
    handshake_cycle = -1;
    handshake_edge = 0;
    response_cycle = -1;
    access_is_write = is_write;
    access_active = 1'b1;
    if (fall_after_start > 0) begin
      fall_cycle = cycle + fall_after_start;
      release_cycle = fall_cycle + CORE_RESET_CYCLES;
    end
    if (is_write) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    address_taken = 1'b0;
    data_taken = !is_write;
    address_now = 1'b0;
    data_now = 1'b0;
    answer_now = 1'b0;

    while (cycle < deadline) begin
      poll();
      if (cfg_before_rise) begin
        if (address_taken && data_taken) begin
          answer_now = (is_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1;
          answer = is_write ? s_axi_bresp : s_axi_rresp;
          answer_data = s_axi_rdata;
        end else begin
          address_now = is_write ? s_axi_awvalid && s_axi_awready === 1'b1 : s_axi_arvalid && s_axi_arready === 1'b1;
          data_now = is_write && s_axi_wvalid && s_axi_wready === 1'b1;
        end
      end
      if (cfg_after_rise) begin
        if (answer_now) begin
          response = answer;
          read_data = answer_data;
          access_finished = 1'b1;
          access_active = 1'b0;
          return;
        end
        if (address_now) begin
          address_taken = 1'b1;
          s_axi_awvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
        if (data_now) begin
          data_taken = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if ((address_now || data_now) && address_taken && data_taken) begin
          handshake_cycle = cycle;
          handshake_edge = release_cycle >= 0 && cycle > release_cycle ? rises_after_release : 0;
        end
        address_now = 1'b0;
        data_now = 1'b0;
      end
    end

    // time-out: the request is withdrawn and the next bring-up resets the slave
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    access_active = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    logic [31:0] unused;
    access(1'b1, address, data, 0, response, unused);
    if (!access_finished) begin
      fail($sformatf("write of %h to %h has no response in %0d core cycles", data, address, ACCESS_LIMIT));
    end else if (response !== OKAY) begin
      fail($sformatf("write of %h to %h answered %b, expected OKAY", data, address, response));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    access(1'b0, address, '0, 0, response, data);
    if (!access_finished) begin
      fail($sformatf("read of %h has no response in %0d core cycles", address, ACCESS_LIMIT));
      data = 'x;
    end else if (response !== OKAY || $isunknown(data)) begin
      fail($sformatf("read of %h answered %b with %h, expected OKAY and known data", address, response, data));
    end
  endtask

  // both resets, as at power-up, then the first cfg_clk_out edges and the queue clear
  task automatic bring_up();
    logic [31:0] data;
    point_active = 1'b0;
    fall_cycle = -1;
    release_cycle = -1;
    rises_after_release = 0;
    poll();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(RESET_PHASE);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    point_active = 1'b1;
    read_register(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h after the bring-up, expected %h", data, ID_VALUE));
    end
  endtask

  // per kind: offsets run, answers with and without the effect seen, effects that could not be seen
  int offsets_run [KINDS];
  int okay_count [KINDS];
  int okay_seen [KINDS];
  int slverr_count [KINDS];
  int slverr_seen [KINDS];
  int hidden_count [KINDS];
  int boundary_count [KINDS];
  int first_offset [KINDS];
  int last_offset [KINDS];

  function automatic string signed_text(input int value);
    return $sformatf("%s%0d", value >= 0 ? "+" : "", value);
  endfunction

  function automatic logic [15:0] ramp_address(input int step, input bit high);
    return RAMP_PARTITION_1 + 16'(8 * step) + (high ? 16'd4 : 16'd0);
  endfunction

  // One sweep point. Without the reset, the access runs undisturbed and gives the handshake and
  // response cycles that place the window.
  task automatic run_point(input int kind, input int point, input bit with_reset, input int fall_after_start,
                           output int handshake_after, output int response_after);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] level;
    logic [1:0] response;
    logic [15:0] address;
    logic [31:0] value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] neighbor_word;
    logic [63:0] read_word;
    logic [63:0] read_neighbor;
    int step;
    int failures_before;
    int handshake_at;
    int edge_after_release;
    int response_at;
    bit shown;
    bit after_release;
    bit cut;
    bit seen;
    bit hidden;
    bit must_take;
    string timing;

    failures_before = failures;
    handshake_after = -1;
    response_after = -1;
    bring_up();

    // precondition
    step = 10 + 2 * (point % 100);
    old_word = {32'h2222_0000 + 32'(point), 32'h1111_0000 + 32'(point)};
    new_word = {32'h4444_0000 + 32'(point), 32'h3333_0000 + 32'(point)};
    neighbor_word = {32'h6666_0000 + 32'(point), 32'h5555_0000 + 32'(point)};
    case (kind)
      STATUS_CLEAR: begin
        write_register(REG_OVR_CONTROL, 32'h3);
        wait_cycles(SETTLE_CYCLES);
        write_register(REG_QUEUE_LO, BAD_ENTRY_LO);
        write_register(REG_QUEUE_HI, BAD_ENTRY_HI);
        write_register(REG_OVR_CONTROL, 32'h0);
        wait_cycles(SETTLE_CYCLES);
        read_register(REG_STATUS, status);
        if (status !== STICKY_SET) begin
          fail($sformatf("STATUS %h before the clear, expected %h", status, STICKY_SET));
        end
        address = REG_STATUS;
        value = STATUS_CLEARED;
      end
      CONTROL_WRITE: begin
        read_register(REG_CONTROL, data);
        if (data !== CONTROL_RESET) begin
          fail($sformatf("CONTROL %h before the write, expected %h", data, CONTROL_RESET));
        end
        address = REG_CONTROL;
        value = CONTROL_VALUE;
      end
      CAPTURE_ARM: begin
        read_register(REG_CAPTURE_CONTROL, data);
        if (data !== 32'h0) begin
          fail($sformatf("CAPTURE_CONTROL %h before the write, expected 0", data));
        end
        address = REG_CAPTURE_CONTROL;
        value = CAPTURE_VALUE;
      end
      QUEUE_PUSH: begin
        write_register(REG_QUEUE_LO, BAD_ENTRY_LO);
        address = REG_QUEUE_HI;
        value = BAD_ENTRY_HI;
      end
      default: begin
        write_register(ramp_address(step, 0), old_word[31:0]);
        write_register(ramp_address(step, 1), old_word[63:32]);
        write_register(ramp_address(step + 1, 0), neighbor_word[31:0]);
        write_register(ramp_address(step + 1, 1), neighbor_word[63:32]);
        write_register(ramp_address(step, 0), new_word[31:0]);
        address = ramp_address(step, 1);
        value = new_word[63:32];
      end
    endcase

    // the access, with the core reset at its edge
    access(1'b1, address, value, with_reset ? fall_after_start : 0, response, data);
    if (!access_finished) begin
      fail($sformatf("write of %h to %h has no response in %0d core cycles", value, address, ACCESS_LIMIT));
      offsets_run[kind] += with_reset;
      return;
    end
    if (response !== OKAY && response !== SLVERR) begin
      fail($sformatf("write of %h to %h answered %b, expected OKAY or SLVERR", value, address, response));
    end
    handshake_at = handshake_cycle;
    edge_after_release = handshake_edge;
    response_at = response_cycle;
    handshake_after = handshake_at - start_cycle;
    response_after = response_at - start_cycle;
    if (with_reset) begin
      while (cycle < release_cycle + SETTLE_CYCLES) begin
        poll();
      end
    end
    wait_cycles(2 * TAKE_CYCLES);

    // where the handshake and the response fell against the reset
    shown = !with_reset || response_at <= fall_cycle + 1;
    after_release = with_reset && handshake_at > release_cycle;
    cut = with_reset && !shown && !after_release;
    if (!with_reset) begin
      timing = "no reset";
    end else if (after_release) begin
      timing = $sformatf("handshake at cfg_clk_out edge %0d after the release", edge_after_release);
    end else if (shown) begin
      timing = $sformatf("response shown at core edge %s of the fall", signed_text(response_at - fall_cycle));
      if (response_at == fall_cycle + 1) begin
        boundary_count[kind]++;
      end
    end else begin
      timing = $sformatf("handshake at core edge %s of the fall, response after the release",
                         signed_text(handshake_at - fall_cycle));
    end
    if (with_reset && response_at > fall_cycle + 1 && response_at <= release_cycle) begin
      fail_clock($sformatf("response shown at core edge +%0d after the fall of core_rst_n, after cfg_clk_out stopped",
                           response_at - fall_cycle));
    end
    if (after_release && kind != QUEUE_PUSH && response !== OKAY) begin
      fail($sformatf("accepted after the release and answered %b, expected OKAY", response));
    end

    // effect after the release
    seen = 1'b0;
    hidden = 1'b0;
    case (kind)
      STATUS_CLEAR: begin
        read_register(REG_STATUS, status);
        seen = !status[BAD_OPCODE] && !status[OVR_PEAK];
        if (status[BAD_OPCODE] != status[OVR_PEAK]) begin
          fail($sformatf("STATUS %h: only one of the two written sticky bits was cleared", status));
        end
        if (!status[OVR_POWER]) begin
          fail($sformatf("STATUS %h: OVR_POWER cleared, it was written with 0", status));
        end
        if (status[LATE] || status[IGNORED] || status[PUSH_ERROR] || status[TIME_VALID] || status[ARMED]
            || status[31:10] != 0 || status[3:2] != 0) begin
          fail($sformatf("STATUS %h: bits set that nothing set", status));
        end
        if (response === OKAY && !seen) begin
          fail_undone($sformatf("answered OKAY, and STATUS %h still holds the written sticky bits", status));
        end
      end

      // The core side takes a command at the third core edge after the handshake at the
      // earliest. A reset that falls before it leaves only the release to carry out an arm
      // answered OKAY, and that arm stays. An arm carried out before the fall is cleared by
      // the reset and cannot be seen.
      CONTROL_WRITE, CAPTURE_ARM: begin
        logic armed;
        logic [31:0] written;
        logic [31:0] reset_value;
        if (kind == CONTROL_WRITE) begin
          read_register(REG_CONTROL, data);
          read_register(REG_STATUS, status);
          armed = status[ARMED];
          written = CONTROL_VALUE;
          reset_value = CONTROL_RESET;
        end else begin
          read_register(REG_CAPTURE_CONTROL, data);
          read_register(REG_CAPTURE_STATUS, status);
          armed = status[0];
          written = CAPTURE_VALUE;
          reset_value = 32'h0;
          if (status[2:1] != 2'b00) begin
            fail($sformatf("CAPTURE_STATUS %h: triggered or frozen with the overrange monitor off", status));
          end
        end
        if (data[0] !== armed) begin
          fail($sformatf("bit 0 of %h reads %b, the armed state reads %b", address, data[0], armed));
        end
        if ((data & ~32'h1) !== (written & ~32'h1) && (data & ~32'h1) !== reset_value) begin
          fail($sformatf("%h reads %h, expected %h or %h", address, data, written & ~32'h1, reset_value));
        end
        seen = (data & ~32'h1) === (written & ~32'h1);
        if (!with_reset || after_release || (cut && response === OKAY && fall_cycle <= handshake_at + 2)) begin
          seen &= armed === 1'b1;
          if (response === OKAY && !seen) begin
            fail_undone($sformatf("answered OKAY, and %h reads %h with the armed state %b, expected %h armed",
                                  address, data, armed, written));
          end
        end else if (shown) begin
          hidden = 1'b1;
          if (armed !== 1'b0) begin
            fail("armed after the release, although the write was answered before the reset");
          end
          if (response === OKAY && !seen) begin
            fail_undone($sformatf("answered OKAY, and %h reads %h, expected %h", address, data, written & ~32'h1));
          end
        end else begin
          hidden = armed !== 1'b1;
          if (response === OKAY && (data & ~32'h1) !== (written & ~32'h1)) begin
            fail_undone($sformatf("answered OKAY, and %h reads %h, expected %h", address, data, written & ~32'h1));
          end
        end
      end

      // A push is pushed when its response was shown before the stop or when it is accepted
      // at edge 4 after the release or later, and is refused otherwise.
      QUEUE_PUSH: begin
        read_register(REG_STATUS, status);
        read_register(REG_QUEUE_LEVEL, level);
        seen = status[BAD_OPCODE];
        must_take = 1'b0;
        if (!with_reset || shown) begin
          if (response !== OKAY) begin
            fail($sformatf("answered %b with its response shown before cfg_clk_out stopped, expected OKAY", response));
          end
          must_take = !with_reset || fall_cycle >= response_at + TAKE_CYCLES;
        end else if (after_release) begin
          if (edge_after_release >= 4 && response !== OKAY) begin
            fail($sformatf("accepted at edge %0d after the release and answered %b, expected OKAY", edge_after_release,
                           response));
          end
          if (edge_after_release < 4 && response !== SLVERR) begin
            fail($sformatf("accepted at edge %0d after the release and answered %b, expected SLVERR", edge_after_release,
                           response));
          end
          must_take = edge_after_release >= 4;
          if (edge_after_release < 4 && status[BAD_OPCODE]) begin
            fail($sformatf("refused during the queue clear, yet BAD_OPCODE is set (STATUS %h)", status));
          end
          if (edge_after_release < 4 && !status[PUSH_ERROR]) begin
            fail($sformatf("refused during the queue clear, and PUSH_ERROR is clear (STATUS %h)", status));
          end
        end else if (response !== SLVERR) begin
          fail($sformatf("in flight when cfg_clk_out stopped and answered %b, expected SLVERR", response));
        end
        hidden = !seen && !must_take && !(after_release && edge_after_release < 4);
        if (must_take && !status[BAD_OPCODE]) begin
          fail_undone($sformatf("answered OKAY and never reached the scheduler: BAD_OPCODE clear (STATUS %h)", status));
        end
        if (response === OKAY && status[PUSH_ERROR]) begin
          fail($sformatf("answered OKAY, and PUSH_ERROR is set (STATUS %h)", status));
        end
        if (status[LATE] || status[IGNORED] || status[OVR_PEAK] || status[OVR_POWER] || status[TIME_VALID]
            || status[ARMED]) begin
          fail($sformatf("STATUS %h: bits set that nothing set", status));
        end
        if (level !== 32'h0) begin
          fail($sformatf("QUEUE_LEVEL %0d after the push, expected 0", level));
        end
        write_register(REG_QUEUE_HI, BAD_ENTRY_HI);
      end

      default: begin
        read_register(ramp_address(step, 0), read_word[31:0]);
        read_register(ramp_address(step, 1), read_word[63:32]);
        read_register(ramp_address(step + 1, 0), read_neighbor[31:0]);
        read_register(ramp_address(step + 1, 1), read_neighbor[63:32]);
        seen = read_word === new_word;
        if (read_word !== new_word && read_word !== old_word) begin
          fail($sformatf("ramp word %0d reads %h, expected %h or the old %h", step, read_word, new_word, old_word));
        end else if (response === OKAY && !seen) begin
          fail_undone($sformatf("answered OKAY, and ramp word %0d still reads the old %h", step, read_word));
        end
        if (read_neighbor !== neighbor_word) begin
          fail($sformatf("ramp word %0d reads %h, expected %h", step + 1, read_neighbor, neighbor_word));
        end
      end
    endcase

    if (with_reset) begin
      offsets_run[kind]++;
      hidden_count[kind] += hidden;
      if (response === OKAY) begin
        okay_count[kind]++;
        okay_seen[kind] += seen;
      end else if (response === SLVERR) begin
        slverr_count[kind]++;
        slverr_seen[kind] += seen;
      end
    end
    $display("%s: %s, %s, effect %s%s", current_point, response === OKAY ? "OKAY" : response === SLVERR ? "SLVERR" :
             $sformatf("%b", response), timing, hidden ? (seen ? "seen in part" : "not observable") : seen ? "seen" : "not seen",
             failures > failures_before ? ", FAILED" : "");
  endtask

  initial begin
    int handshake_after;
    int response_after;
    int first;
    int last;
    int unused;
    int point;
    string failed_kinds;

    offsets_run = '{default: 0};
    okay_count = '{default: 0};
    okay_seen = '{default: 0};
    slverr_count = '{default: 0};
    slverr_seen = '{default: 0};
    hidden_count = '{default: 0};
    boundary_count = '{default: 0};
    kind_failures = '{default: 0};
    clock_failures = '{default: 0};
    undone_offsets = '{default: ""};
    wait (&ing_rst_n);

    point = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      current_kind = kind;

      // undisturbed access, which places the window
      current_offset = "without reset";
      current_point = $sformatf("%s without reset", KIND_NAMES[kind]);
      run_point(kind, point, 1'b0, 0, handshake_after, response_after);
      point++;
      if (handshake_after < 0 || response_after < handshake_after) begin
        fail("no handshake or response to place the window");
        continue;
      end
      if (response_after - handshake_after > RESPONSE_LIMIT) begin
        fail($sformatf("answered %0d core cycles after its handshake, more than 12 cfg_clk cycles",
                       response_after - handshake_after));
      end
      first = -WINDOW_BEFORE;
      if (handshake_after + first < 1) begin
        first = 1 - handshake_after;
      end
      last = response_after - handshake_after + WINDOW_AFTER;
      first_offset[kind] = first;
      last_offset[kind] = last;

      // core_rst_n falls a quarter cycle after core edge handshake + offset
      for (int offset = first; offset <= last; offset++) begin
        current_offset = signed_text(offset);
        current_point = $sformatf("%s %s", KIND_NAMES[kind], current_offset);
        run_point(kind, point, 1'b1, handshake_after + offset, unused, unused);
        point++;
      end
    end
    current_kind = -1;
    current_point = "summary";

    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: offsets %s to %s (%0d run), OKAY %0d (%0d carried out), SLVERR %0d (%0d carried out), effect not fully observable %0d, response at core edge +1 %0d, failures %0d (clock %0d, OKAY not carried out: %s)",
               KIND_NAMES[kind], signed_text(first_offset[kind]), signed_text(last_offset[kind]), offsets_run[kind],
               okay_count[kind], okay_seen[kind], slverr_count[kind], slverr_seen[kind], hidden_count[kind],
               boundary_count[kind], kind_failures[kind], clock_failures[kind],
               undone_offsets[kind] == "" ? "none" : undone_offsets[kind].substr(1, undone_offsets[kind].len() - 1));
    end

    // effects that a core reset takes away
    $display("not observable: the arm of a CONTROL or CAPTURE_CONTROL write that the core side may have taken before the fall, since the core reset clears the armed state");
    $display("not observable: a pushed entry that the core reset may have emptied before the scheduler took it, since the queue is emptied");

    if (failures > 0) begin
      failed_kinds = "";
      for (int kind = 0; kind < KINDS; kind++) begin
        if (kind_failures[kind] > 0) begin
          failed_kinds = {failed_kinds, failed_kinds == "" ? "" : ", ", KIND_NAMES[kind]};
        end
      end
      $display("CORE RESET SWEEP FAIL: %0d checks failed (%s)", failures, failed_kinds == "" ? "bring-up" : failed_kinds);
      $fatal(1, "core reset sweep failed");
    end
    $display("CORE RESET SWEEP PASS");
    $finish;
  end

endmodule
