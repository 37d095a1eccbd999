`timescale 1ps/1ps

module reset_xcheck_tb;

  // minimum reset lengths in cycles of the reset's clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int ING_RESET_CYCLES = 8;

  // core_clk, and ingest clocks at core_clk / 12 with separate phases
  localparam int CORE_HALF_PERIOD = 339;
  localparam int ING_HALF_PERIOD = 6 * 2 * CORE_HALF_PERIOD;
  localparam int ING_PHASE [4] = '{1250, 3010, 4700, 7330};

  // The link 0 clock starts only after the core reset, to leave the write side of its
  // FIFOs to be cleared by the link reset alone.
  localparam int LATE_LINK = 0;

  // watch window before carrier 0 is added, with the ID read inside it
  localparam int WATCH_CYCLES = 400;
  localparam int READ_CYCLE = 300;
  localparam logic [31:0] ID_VALUE = 32'h5344_0001;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_TIME_NOW_LO = 16'h0010;
  localparam logic [15:0] REG_STATUS = 16'h0018;
  localparam logic [15:0] REG_QUEUE_LO = 16'h0020;
  localparam logic [15:0] REG_QUEUE_HI = 16'h0024;
  localparam logic [15:0] REG_CARRIER_STATE = 16'h002C;
  localparam logic [15:0] PARTITION_BASE = 16'h0800;
  localparam logic [15:0] RAMP_BASE = 16'h1000;

  // RAMP_SHIFT is 15 to hold the ramp at step 1 for the whole run and keep it from
  // reading profile words that were not written.
  localparam logic [15:0] FIRST_GAIN = 16'h8000;
  localparam logic [31:0] NCO_FREQUENCY = 32'h1555_5555;
  localparam logic [31:0] CONTROL_ARM = 32'h0000_0F01;
  localparam int EVENT_LEAD = 120;
  localparam int ENABLED_CYCLES = 1200;
  localparam int POLL_LIMIT = 32;

  // The partition sums are zero while all carriers are disabled. The DAC ports follow after
  // LT (11 cycles) and ten more samples of the eleven-tap equalizer.
  localparam int DAC_DEPTH = 21;

  logic core_clk = 1'b0;
  logic [3:0] ing_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] ing_rst_n = '0;

  logic [127:0] ing_data [4];
  logic [3:0] ing_valid = '0;
  logic sysref = 1'b0;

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
    .sysref        (sysref),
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

  for (genvar link = 0; link < 4; link++) begin : g_link
    initial begin
      ing_data[link] = '0;
      if (link == LATE_LINK) begin
        wait (core_rst_n);
      end
      #(ING_PHASE[link]);
      forever begin
        ing_clk[link] = 1'b1;
        #(ING_HALF_PERIOD);
        ing_clk[link] = 1'b0;
        #(ING_HALF_PERIOD);
      end
    end

    // link 0 sends a valid word in each cycle of its clock, also during its reset
    if (link == 0) begin : g_traffic
      initial begin
        int word;
        word = 0;
        ing_valid[link] = 1'b1;
        forever begin
          for (int field = 0; field < 4; field++) begin
            ing_data[link][32*field +: 16] = 16'(word * 1237 + field * 4099);
            ing_data[link][32*field+16 +: 16] = 16'(word * 2741 + field * 613 + 77);
          end
          word++;
          @(negedge ing_clk[link]);
        end
      end
    end

    // ingest resets, released in any order
    initial begin
      repeat (ING_RESET_CYCLES) @(posedge ing_clk[link]);
      @(negedge ing_clk[link]);
      ing_rst_n[link] = 1'b1;
    end
  end

  // core_rst_n is released first, then cfg_rst_n. cfg_clk is stopped during the core reset,
  // and the cfg_rst_n length is counted in cfg_clk_out cycles after the core release.
  time core_release;
  time cfg_release;
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release = $time;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk_out);
    @(negedge cfg_clk_out);
    cfg_rst_n = 1'b1;
    cfg_release = $time;
  end

  // watched outputs (dac_i and dac_q after DAC_DEPTH cycles)
  localparam int WATCHED = 13;
  localparam int FIRST_DAC = 11;
  localparam int RDATA = 7;
  localparam string WATCHED_NAMES [WATCHED] = '{"dac_ovr", "cfg_clk_out", "s_axi_awready", "s_axi_wready",
    "s_axi_bresp", "s_axi_bvalid", "s_axi_arready", "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid", "scan_out",
    "dac_i", "dac_q"};

  function automatic logic known(int index);
    case (index)
      0: return !$isunknown(dac_ovr);
      1: return !$isunknown(cfg_clk_out);
      2: return !$isunknown(s_axi_awready);
      3: return !$isunknown(s_axi_wready);
      4: return !$isunknown(s_axi_bresp);
      5: return !$isunknown(s_axi_bvalid);
      6: return !$isunknown(s_axi_arready);
      7: return !$isunknown(s_axi_rdata);
      8: return !$isunknown(s_axi_rresp);
      9: return !$isunknown(s_axi_rvalid);
      10: return !$isunknown(scan_out);
      11: return !$isunknown(dac_i);
      default: return !$isunknown(dac_q);
    endcase
  endfunction

  int failures = 0;

  // cfg_clk_out edges since the core release
  int cfg_edges = 0;
  always @(posedge cfg_clk_out) begin
    if (core_rst_n) begin
      cfg_edges++;
    end
  end

  // The run is ended at 2.5 times its normal length because a clock divider or reset tree
  // stuck at X stops cfg_clk_out, the cfg_rst_n release and all accesses.
  localparam int LIMIT_CYCLES = 5000;
  initial begin
    repeat (LIMIT_CYCLES) @(posedge core_clk);
    $fatal(1, "RESET XCHECK FAIL: no result in %0d core cycles, core_rst_n %b, cfg_rst_n %b, ing_rst_n %b, %0d cfg_clk_out edges",
           LIMIT_CYCLES, core_rst_n, cfg_rst_n, ing_rst_n, cfg_edges);
  end

  // Ready and valid outputs are checked low from the fourth cfg_clk_out edge after the core
  // release until cfg_rst_n ends, because the slave reset needs cfg_clk edges to pass its
  // synchronizer and tree.
  localparam int CFG_RESET_SETTLE = 4;
  int held_low_misses = 0;
  always @(negedge cfg_clk_out) begin
    if (core_rst_n && !cfg_rst_n && cfg_edges >= CFG_RESET_SETTLE) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000) begin
        if (held_low_misses == 0) begin
          $display("ERROR: during cfg_rst_n at %0t: awready %b, wready %b, arready %b, bvalid %b, rvalid %b, expected 0",
                   $time, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
        end
        held_low_misses++;
      end
    end
  end

  // AXI4-Lite accesses, driven 50 ps after a rising edge of cfg_clk_out and sampled at the
  // falling edge before the handshake edge
  localparam int ACCESS_LIMIT = 32;
  bit access_failed = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    @(posedge cfg_clk_out);
    #50;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < ACCESS_LIMIT) begin
      @(negedge cfg_clk_out);
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(posedge cfg_clk_out);
      #50;
      waited++;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    do begin
      @(negedge cfg_clk_out);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < ACCESS_LIMIT);
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00) begin
      access_failed = 1'b1;
      $display("ERROR: write of %h to %h: bvalid %b, bresp %b after %0d cfg_clk_out cycles, expected 1, 00",
               data, address, s_axi_bvalid, s_axi_bresp, waited);
      failures++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge cfg_clk_out);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    bit taken;
    @(posedge cfg_clk_out);
    #50;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    taken = 1'b0;
    while (!taken && waited < ACCESS_LIMIT) begin
      @(negedge cfg_clk_out);
      taken = s_axi_arready === 1'b1;
      @(posedge cfg_clk_out);
      #50;
      waited++;
    end
    s_axi_arvalid = 1'b0;
    do begin
      @(negedge cfg_clk_out);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < ACCESS_LIMIT);
    data = s_axi_rdata;
    access_failed |= s_axi_rvalid !== 1'b1;
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00 || $isunknown(s_axi_rdata)) begin
      $display("ERROR: read of %h: rvalid %b, rdata %h, rresp %b after %0d cfg_clk_out cycles, expected 1, known, 00",
               address, s_axi_rvalid, s_axi_rdata, s_axi_rresp, waited);
      failures++;
      data = '0;
    end
    @(posedge cfg_clk_out);
  endtask

  task automatic read_id();
    logic [31:0] data;
    axi_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      $display("ERROR: read of ID gave %h, expected %h", data, ID_VALUE);
      failures++;
    end
  endtask

  // sampled core cycles, and the cycle in which carrier 0 was seen enabled
  int watched = 0;
  int enabled_cycle = -1;

  // A ramp write loads s_axi_rdata with the overwritten word, which is X in unwritten memory.
  // From the first ramp write on, s_axi_rdata is judged only with s_axi_rvalid.
  bit ramp_written = 1'b0;

  // carrier 0 bring-up once its FIFO runs, stopped by an access without a handshake
  task automatic add_carrier_0();
    logic [31:0] data;
    logic [31:0] stamp;
    int polls;

    axi_read(PARTITION_BASE + 16'd8, data);
    if (!data[0]) begin
      $display("ERROR: FIFO_STATUS of carrier 0 is %h, expected running with link 0 live", data);
      failures++;
    end

    ramp_written = 1'b1;
    axi_write(RAMP_BASE + 16'd8, {16'h0000, FIRST_GAIN});
    axi_write(RAMP_BASE + 16'd12, 32'h0000_0000);
    axi_write(PARTITION_BASE, NCO_FREQUENCY);
    axi_write(REG_CONTROL, CONTROL_ARM);
    if (access_failed) begin
      return;
    end

    @(negedge core_clk);
    sysref = 1'b1;
    repeat (4) @(negedge core_clk);
    sysref = 1'b0;

    polls = 0;
    do begin
      axi_read(REG_STATUS, data);
      polls++;
    end while (!data[0] && !access_failed && polls < POLL_LIMIT);
    if (!data[0]) begin
      $display("ERROR: TIME_VALID not set after the SYSREF pulse, STATUS %h", data);
      failures++;
      return;
    end

    axi_read(REG_TIME_NOW_LO, data);
    stamp = data + EVENT_LEAD;
    axi_write(REG_QUEUE_LO, stamp);
    axi_write(REG_QUEUE_HI, {4'h1, 4'h0, 4'd0, 4'h0, 16'h0000});

    if (access_failed) begin
      return;
    end

    polls = 0;
    do begin
      axi_read(REG_CARRIER_STATE, data);
      polls++;
    end while (!data[0] && !access_failed && polls < POLL_LIMIT);
    if (data[0]) begin
      enabled_cycle = watched;
    end else begin
      $display("ERROR: carrier 0 not enabled after %0d reads of CARRIER_STATE (%h)", polls, data);
      failures++;
    end
  endtask

  // first known time of each output after the core release
  initial begin
    time seen [WATCHED];
    seen = '{default: 0};
    wait (core_rst_n);
    forever begin
      @(negedge core_clk);
      for (int index = 0; index < WATCHED; index++) begin
        if (seen[index] == 0 && known(index)) begin
          seen[index] = $time;
          $display("%s known from core cycle %0d after the core_rst_n release (%0d cfg_clk_out edges)",
                   WATCHED_NAMES[index], (seen[index] - core_release) / (2 * CORE_HALF_PERIOD), cfg_edges);
        end
      end
    end
  end

  initial begin
    time last_release;
    time dac_deadline;
    int edges_before;
    int dac_active;
    bit done;
    int unknown_count [WATCHED];
    time first_unknown [WATCHED];
    unknown_count = '{default: 0};

    // the watch starts at the last reset release
    wait (core_rst_n && cfg_rst_n && &ing_rst_n);
    last_release = $time;
    dac_deadline = last_release + DAC_DEPTH * 2 * CORE_HALF_PERIOD;
    edges_before = cfg_edges;
    $display("resets released: core_rst_n at %0t ps, cfg_rst_n at %0t ps, the last at %0t ps", core_release,
             cfg_release, last_release);

    dac_active = 0;
    done = 1'b0;
    fork
      begin
        repeat (READ_CYCLE) @(posedge core_clk);
        read_id();
        wait (watched >= WATCH_CYCLES);
        add_carrier_0();
        repeat (enabled_cycle >= 0 ? ENABLED_CYCLES : 1) @(posedge core_clk);
        done = 1'b1;
      end
      begin
        while (!done) begin
          @(negedge core_clk);
          for (int index = 0; index < WATCHED; index++) begin
            if (!known(index) && (index < FIRST_DAC || $time >= dac_deadline) && !(index == RDATA && ramp_written &&
                s_axi_rvalid !== 1'b1)) begin
              if (unknown_count[index] == 0) begin
                first_unknown[index] = $time;
              end
              unknown_count[index]++;
            end
          end
          if (enabled_cycle >= 0 && !$isunknown({dac_i, dac_q}) && {dac_i, dac_q} != '0) begin
            dac_active++;
          end
          watched++;
        end
      end
    join

    // results
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] > 0) begin
        $display("ERROR: %s unknown at %0d of %0d samples, first %0d core cycles after the last release", WATCHED_NAMES[index],
                 unknown_count[index], watched, (first_unknown[index] - last_release) / (2 * CORE_HALF_PERIOD));
        failures++;
      end
    end
    if (enabled_cycle < 0) begin
      $display("ERROR: carrier 0 was not brought up");
      failures++;
    end else begin
      $display("carrier 0 enabled at core cycle %0d after the last release, dac_i or dac_q not 0 at %0d of the %0d samples after",
               enabled_cycle, dac_active, watched - enabled_cycle);
      if (dac_active == 0) begin
        $display("ERROR: dac_i and dac_q stayed 0 for %0d core cycles after carrier 0 was added", watched - enabled_cycle);
        failures++;
      end
    end
    if (cfg_edges - edges_before < watched / 2 - 1) begin
      $display("ERROR: cfg_clk_out rose %0d times in %0d core cycles", cfg_edges - edges_before, watched);
      failures++;
    end
    if (held_low_misses > 0) begin
      $display("ERROR: AXI4-Lite ready or valid not low at %0d cfg_clk_out edges during cfg_rst_n", held_low_misses);
      failures++;
    end

    if (failures > 0) begin
      $fatal(1, "RESET XCHECK FAIL: %0d checks failed", failures);
    end
    $display("RESET XCHECK PASS: no control output unknown in %0d core cycles after the resets, dac_i and dac_q known within %0d, carrier 0 live for %0d",
             watched, DAC_DEPTH, watched - enabled_cycle);
    $finish;
  end

endmodule
