`timescale 1ps/1ps

module reset_xcheck_tb;

  // minimum reset lengths, each in cycles of its own clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int ING_RESET_CYCLES = 8;

  // core_clk and the ingest clocks at core_clk / 12, each link at its own phase
  localparam int CORE_HALF_PERIOD = 339;
  localparam int ING_HALF_PERIOD = 6 * 2 * CORE_HALF_PERIOD;
  localparam int ING_PHASE [4] = '{1250, 3010, 4700, 7330};

  // core cycles watched after the last reset release, and the read of ID among them
  localparam int WATCH_CYCLES = 400;
  localparam int READ_CYCLE = 300;
  localparam logic [31:0] ID_VALUE = 32'h5344_0001;

  // The partition sums are zero while every carrier is disabled, and the DAC ports follow them
  // through LT (11 cycles) and ten more samples of the equalizer's eleven taps.
  localparam int DAC_DEPTH = 21;

  logic core_clk = 1'b0;
  logic [3:0] ing_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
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

    // ingest resets, released in any order
    initial begin
      repeat (ING_RESET_CYCLES) @(posedge ing_clk[link]);
      @(negedge ing_clk[link]);
      ing_rst_n[link] = 1'b1;
    end
  end

  // Power-up order: core_rst_n first, then cfg_rst_n. cfg_clk stands still during the core
  // reset, so the length of cfg_rst_n is counted in cfg_clk_out cycles after that release.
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

  // watched outputs; dac_i and dac_q get DAC_DEPTH cycles after the last release
  localparam int WATCHED = 13;
  localparam int FIRST_DAC = 11;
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

  // A clock divider or reset tree that never leaves X stops cfg_clk_out, and with it the
  // cfg_rst_n release and the read, so the run is ended after twice its normal length.
  localparam int LIMIT_CYCLES = 1000;
  initial begin
    repeat (LIMIT_CYCLES) @(posedge core_clk);
    $fatal(1, "RESET XCHECK FAIL: no result in %0d core cycles, core_rst_n %b, cfg_rst_n %b, ing_rst_n %b, %0d cfg_clk_out edges",
           LIMIT_CYCLES, core_rst_n, cfg_rst_n, ing_rst_n, cfg_edges);
  end

  // No port takes a transfer while the logic behind it is in reset. The slave's reset needs
  // cfg_clk edges to pass its synchronizer and tree, so its ready and valid outputs are checked
  // low from the fourth cfg_clk_out edge after the core release until cfg_rst_n ends.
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

  // one AXI4-Lite read of ID on cfg_clk_out
  localparam int READ_LIMIT = 32;
  task automatic read_id();
    int waited;
    @(posedge cfg_clk_out);
    #50;
    s_axi_araddr = 16'h0000;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk_out);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < READ_LIMIT);
    #50;
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < READ_LIMIT) begin
      @(posedge cfg_clk_out);
      waited++;
    end
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE || s_axi_rresp !== 2'b00) begin
      $display("ERROR: read of ID: rvalid %b, rdata %h, rresp %b after %0d cfg_clk_out cycles, expected 1, %h, 00",
               s_axi_rvalid, s_axi_rdata, s_axi_rresp, waited, ID_VALUE);
      failures++;
    end
  endtask

  // when each output first becomes known after the core release, for the record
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

    fork
      begin
        repeat (READ_CYCLE) @(posedge core_clk);
        read_id();
      end
      begin
        for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
          @(negedge core_clk);
          for (int index = 0; index < WATCHED; index++) begin
            if (!known(index) && (index < FIRST_DAC || $time >= dac_deadline)) begin
              if (unknown_count[index] == 0) begin
                first_unknown[index] = $time;
              end
              unknown_count[index]++;
            end
          end
        end
      end
    join

    // results
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] > 0) begin
        $display("ERROR: %s unknown at %0d of %0d samples, first %0d core cycles after the last release", WATCHED_NAMES[index],
                 unknown_count[index], WATCH_CYCLES, (first_unknown[index] - last_release) / (2 * CORE_HALF_PERIOD));
        failures++;
      end
    end
    if (cfg_edges - edges_before < WATCH_CYCLES / 2 - 1) begin
      $display("ERROR: cfg_clk_out rose %0d times in %0d core cycles", cfg_edges - edges_before, WATCH_CYCLES);
      failures++;
    end
    if (held_low_misses > 0) begin
      $display("ERROR: AXI4-Lite ready or valid not low at %0d cfg_clk_out edges during cfg_rst_n", held_low_misses);
      failures++;
    end

    if (failures > 0) begin
      $fatal(1, "RESET XCHECK FAIL: %0d checks failed", failures);
    end
    $display("RESET XCHECK PASS: no control output unknown in %0d core cycles after the resets, dac_i and dac_q known within %0d",
             WATCH_CYCLES, DAC_DEPTH);
    $finish;
  end

endmodule
