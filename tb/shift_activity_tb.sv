`timescale 1ns/1ps

module shift_activity_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 4;

  logic core_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inversions [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  int first_known [CHAINS];
  int wrong [CHAINS];
  int failures = 0;

  // never_written reads X only in a four-state simulator. There the chains also start at X,
  // and the first known bit of chain j must come out at shift length[j].
  logic never_written;
  bit four_state;

  // shift mode, 200 MHz, falling edge first
  always #2.5 core_clk = !core_clk;

`ifdef SCAN_TOP
  sardana_duc dut (
    .ing0_data     ('0),
    .ing0_valid    (1'b0),
    .ing_clk0      (1'b0),
    .ing_rst_n0    (1'b0),
    .ing1_data     ('0),
    .ing1_valid    (1'b0),
    .ing_clk1      (1'b0),
    .ing_rst_n1    (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .cfg_clk_out   (),
    .cfg_rst_n     (1'b0),
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .sysref        (1'b0),
    .dac_i         (),
    .dac_q         (),
    .dac_ovr       (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing2_data     ('0),
    .ing2_valid    (1'b0),
    .ing_clk2      (1'b0),
    .ing_rst_n2    (1'b0),
    .ing3_data     ('0),
    .ing3_valid    (1'b0),
    .ing_clk3      (1'b0),
    .ing_rst_n3    (1'b0)
  );
`elsif SHIFT_ACTIVITY
  // The top drives these inputs from its own scan flops, so in shift they carry random data too.
  // The link side comes from block ports, which the tester holds low.
  logic core_rst_n_top = 1'b0;
  logic sample_tick_top = 1'b0;
  logic [duc_pkg::CARRIERS*duc_pkg::GAIN_WIDTH-1:0] gain_top = '0;
  logic [duc_pkg::CARRIERS-1:0] carrier_en_top = '0;
  logic [duc_pkg::CARRIERS-1:0] nco_sync_top = '0;
  logic cfg_rst_n_top = 1'b0;
  logic cfg_sel_top = 1'b0;
  logic cfg_write_top = 1'b0;
  logic [duc_pkg::CFG_ADDR_WIDTH-1:0] cfg_addr_top = '0;
  logic [duc_pkg::CFG_DATA_WIDTH-1:0] cfg_wdata_top = '0;

  duc_partition dut (
    .ing_clk     (1'b0),
    .ing_rst_n   (1'b0),
    .ing_valid   (1'b0),
    .ing_data    ('0),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_top),
    .sample_tick (sample_tick_top),
    .gain        (gain_top),
    .carrier_en  (carrier_en_top),
    .nco_sync    (nco_sync_top),
    .sum_i       (),
    .sum_q       (),
    .cfg_clk     (core_clk),
    .cfg_rst_n   (cfg_rst_n_top),
    .cfg_sel     (cfg_sel_top),
    .cfg_write   (cfg_write_top),
    .cfg_addr    (cfg_addr_top),
    .cfg_wdata   (cfg_wdata_top),
    .cfg_rdata   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic randomize_top_side();
    core_rst_n_top = 1'($urandom);
    sample_tick_top = 1'($urandom);
    for (int i = 0; i < $bits(gain_top); i += 32) begin
      gain_top[i +: 32] = $urandom;
    end
    carrier_en_top = $bits(carrier_en_top)'($urandom);
    nco_sync_top = $bits(nco_sync_top)'($urandom);
    cfg_rst_n_top = 1'($urandom);
    cfg_sel_top = 1'($urandom);
    cfg_write_top = 1'($urandom);
    cfg_addr_top = $bits(cfg_addr_top)'($urandom);
    cfg_wdata_top = $bits(cfg_wdata_top)'($urandom);
  endtask
`else
  duc_partition dut (
    .ing_clk     (1'b0),
    .ing_rst_n   (1'b0),
    .ing_valid   (1'b0),
    .ing_data    ('0),
    .core_clk    (core_clk),
    .core_rst_n  (1'b0),
    .sample_tick (1'b0),
    .gain        ('0),
    .carrier_en  ('0),
    .nco_sync    ('0),
    .sum_i       (),
    .sum_q       (),
    .cfg_clk     (core_clk),
    .cfg_rst_n   (1'b0),
    .cfg_sel     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_rdata   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

`ifdef SHIFT_ACTIVITY
  // Activity run for shift power. The netlist starts from a random state (two-state run), so every
  // flop holds shift data from the first edge and a few hundred shifts give the steady toggle rate.
  // Each chain gets fresh random bits, and the outputs are checked to be known and toggling.
  initial begin
    int cycles;
    int toggles [CHAINS];
    int unknown;
    int quiet;
    logic [CHAINS-1:0] last;

    if (!$value$plusargs("activity_cycles=%d", cycles) || cycles < 2) begin
      $fatal(1, "shift activity: no usable cycle count (+activity_cycles=N, N of 2 or more)");
    end
    unknown = 0;
    for (int j = 0; j < CHAINS; j++) begin
      toggles[j] = 0;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      if ($isunknown(scan_out)) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("ERROR: scan_out is %b after %0d shifts", scan_out, n);
        end
      end
      for (int j = 0; j < CHAINS; j++) begin
        if (n > 0 && scan_out[j] !== last[j]) begin
          toggles[j]++;
        end
      end
      last = scan_out;
      scan_in = CHAINS'($urandom);
`ifndef SCAN_TOP
      randomize_top_side();
`endif
    end

    quiet = 0;
    for (int j = 0; j < CHAINS; j++) begin
      $display("chain %0d: scan_out toggled %0d times in %0d shifts", j, toggles[j], cycles);
      if (toggles[j] == 0) begin
        quiet++;
      end
    end
    if (unknown > 0 || quiet > 0) begin
      $fatal(1, "SHIFT ACTIVITY FAIL: %0d shifts with an unknown output, %0d chains without a toggle", unknown, quiet);
    end
    $display("SHIFT ACTIVITY PASS: %0d chains, %0d shifts of random data at 200 MHz", CHAINS, cycles);
    $finish;
  end
`else
  // a different pseudo-random pattern for each chain
  initial begin
    logic [15:0] lfsr;
    for (int j = 0; j < CHAINS; j++) begin
      lfsr = 16'hACE1 ^ 16'(j * 977);
      for (int i = 0; i < PATTERN_BITS; i++) begin
        pattern[j][i] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // output after the given number of shifts
  task automatic check_output(int chain, int shifts);
    logic expected;
    logic seen;
    seen = scan_out[chain];
    if (first_known[chain] < 0 && !$isunknown(seen)) begin
      first_known[chain] = shifts;
    end
    if (shifts < length[chain] || shifts >= length[chain] + PATTERN_BITS) begin
      return;
    end
    expected = pattern[chain][shifts - length[chain]] ^ 1'(inversions[chain] % 2);
    if (seen !== expected) begin
      wrong[chain]++;
      if (wrong[chain] <= REPORT_LIMIT) begin
        $display("ERROR: chain %0d, pattern bit %0d (after %0d shifts): expected %b, scan_out[%0d] is %b",
                 chain, shifts - length[chain], shifts, expected, chain, seen);
      end
    end
  endtask

  initial begin
    string table_path;
    int file;
    int shifts;
    four_state = $isunknown(never_written);

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan shift: no chain table (+chains=FILE)");
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: can't open %s", table_path);
    end
    shifts = 0;
    for (int j = 0; j < CHAINS; j++) begin
      if ($fscanf(file, "%d %d", length[j], inversions[j]) != 2 || length[j] < 1) begin
        $fatal(1, "scan shift: %s has no usable line for chain %0d", table_path, j);
      end
      first_known[j] = -1;
      wrong[j] = 0;
      if (length[j] + PATTERN_BITS > shifts) begin
        shifts = length[j] + PATTERN_BITS;
      end
    end
    $fclose(file);

    // read the result of n shifts at the falling edge, then present bit n
    for (int n = 0; n < shifts; n++) begin
      @(negedge core_clk);
      for (int j = 0; j < CHAINS; j++) begin
        check_output(j, n);
        scan_in[j] = n < PATTERN_BITS ? pattern[j][n] : 1'b0;
      end
    end

    for (int j = 0; j < CHAINS; j++) begin
      if (four_state && first_known[j] != length[j]) begin
        $display("ERROR: chain %0d gives its first known bit after %0d shifts, expected %0d", j, first_known[j],
                 length[j]);
      end
      if (wrong[j] > 0) begin
        $display("ERROR: chain %0d, %0d of %0d pattern bits wrong", j, wrong[j], PATTERN_BITS);
      end
      if ((four_state && first_known[j] != length[j]) || wrong[j] > 0) begin
        failures++;
      end
      $display("chain %0d: %0d flops, %0d inversions, first known after %0d shifts, %0d of %0d bits wrong", j,
               length[j], inversions[j], first_known[j], wrong[j], PATTERN_BITS);
    end

    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d pattern bits each, %s", CHAINS, PATTERN_BITS,
             four_state ? "four-state" : "two-state");
    $finish;
  end
`endif

endmodule
