// stand-in for duc_partition in the top-level scan shift check
module duc_partition
  import duc_pkg::*;
(
  // ingest link
  input  logic                      ing_clk,
  input  logic                      ing_rst_n,
  input  logic                      ing_valid,
  input  logic [127:0]              ing_data,

  // core side
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      sample_tick,
  input  logic [CARRIERS*GAIN_WIDTH-1:0] gain,
  input  logic [CARRIERS-1:0]       carrier_en,
  input  logic [CARRIERS-1:0]       nco_sync,
  output logic [PSUM_WIDTH-1:0]     sum_i,
  output logic [PSUM_WIDTH-1:0]     sum_q,

  // configuration bus
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,
  input  logic                      cfg_sel,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_wdata,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata,

  // test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 8192;

  int length [CHAINS];
  int inversions [CHAINS];
  logic [MAX_LENGTH-1:0] chain [CHAINS];

`ifdef SHIFT_ACTIVITY
  // Every output of the partition comes from one of its scan flops, so in shift each output
  // carries random data. The partition's own power is taken from its own run.
  // The random state is seeded from the instance path because every instance of a module
  // otherwise draws the same sequence.
  int state;

  initial begin
    string path;
    path = $sformatf("%m");
    state = $urandom;
    foreach (path[i]) begin
      state = state * 31 + path[i];
    end
    scan_out = 4'($random(state));
    sum_i = PSUM_WIDTH'($random(state));
    sum_q = PSUM_WIDTH'($random(state));
    cfg_rdata = CFG_DATA_WIDTH'($random(state));
  end

  always @(posedge core_clk) begin
    scan_out <= 4'($random(state));
    sum_i <= PSUM_WIDTH'($random(state));
    sum_q <= PSUM_WIDTH'($random(state));
    cfg_rdata <= CFG_DATA_WIDTH'($random(state));
  end
`else
  // chain lengths from the partition level
  initial begin
    string table_path;
    int file;
    if (!$value$plusargs("partition_chains=%s", table_path)) begin
      $fatal(1, "partition stand-in: no chain table (+partition_chains=FILE)");
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $fatal(1, "partition stand-in: can't open %s", table_path);
    end
    for (int j = 0; j < CHAINS; j++) begin
      if ($fscanf(file, "%d %d", length[j], inversions[j]) != 2 || length[j] < 1 || length[j] > MAX_LENGTH) begin
        $fatal(1, "partition stand-in: %s has no usable line for chain %0d", table_path, j);
      end
    end
    $fclose(file);
  end

  // each stage inverts, as the library scan flop does
  // functional capture is not modelled
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < CHAINS; j++) begin
      if (scan_en) begin
        chain[j] <= ~{chain[j][MAX_LENGTH-2:0], scan_in[j]};
      end else begin
        chain[j] <= 'x;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CHAINS; j++) begin
      scan_out[j] = chain[j][length[j]-1] ^ 1'((inversions[j] - length[j]) % 2);
    end
  end

  assign sum_i = '0;
  assign sum_q = '0;
  assign cfg_rdata = '0;

`endif

endmodule
