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

  // copies of each carrier's clear, one for each group of its registers
  localparam int CLEAR_GROUPS = 17;

  logic                            reset_input;
  logic                            reset_stage;
  logic [CARRIERS-1:0]             gate_enable;
  logic [CARRIERS-1:0]             enable_last;
  logic [CARRIERS-1:0]             reset_lane;
  logic [CLEAR_GROUPS-1:0]         clear_lane [CARRIERS];
  logic                            reset_shared;

  logic                            tick;
  logic [CARRIERS*GAIN_WIDTH-1:0]  gain_input;
  logic [CARRIERS-1:0]             enable_input;
  logic [CARRIERS-1:0]             sync_input;

  logic                            write_clk;
  logic                            write_hold;
  logic                            read_hold;

  logic [2*IN_WIDTH-1:0]           sample [CARRIERS];
  logic [CARRIERS-1:0]             sample_valid;
  logic [CARRIERS-1:0]             fifo_running;
  logic [CARRIERS-1:0]             fifo_overflow;
  logic [CARRIERS-1:0]             fifo_underflow;
  logic [CARRIERS*4-1:0]           fifo_level;
  logic [CARRIERS-1:0]             underflow_clear;
  logic [CARRIERS*PHASE_WIDTH-1:0] nco_freq;
  logic [CARRIERS*PHASE_WIDTH-1:0] nco_phase;

  logic [CARRIERS-1:0]             carrier_clk;
  logic [CARRIERS*DATA_WIDTH-1:0]  carrier_i;
  logic [CARRIERS*DATA_WIDTH-1:0]  carrier_q;

  // core reset pipeline
  always_ff @(posedge core_clk) begin
    reset_input <= !core_rst_n;
    reset_stage <= reset_input;
    reset_shared <= reset_stage;
    for (int l = 0; l < CARRIERS; l++) begin
      reset_lane[l] <= reset_stage;
    end
  end

  // input registers
  always_ff @(posedge core_clk) begin
    if (reset_input) begin
      tick <= 1'b0;
      enable_input <= '0;
      sync_input <= '0;
    end else begin
      tick <= sample_tick;
      enable_input <= carrier_en;
      sync_input <= nco_sync;
    end
    gain_input <= gain;
  end

  // gate enables, held open through the core reset so that the synchronous clears act
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < CARRIERS; l++) begin
      gate_enable[l] <= carrier_en[l] || reset_stage;
    end
  end

  // A carrier's output register is new only after a cycle with its gate open, so the sum
  // masks it by the enable of the cycle before. A re-added carrier's frozen output never counts.
  always_ff @(posedge core_clk) begin
    if (reset_input) begin
      enable_last <= '0;
    end else begin
      enable_last <= enable_input;
    end
  end

  // clear copies, each the OR of the reset and restart registers
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < CARRIERS; l++) begin
      clear_lane[l] <= {CLEAR_GROUPS{reset_stage || (nco_sync[l] && !reset_input)}};
    end
  end

  // ingest clock and resets
  duc_clock_mux u_write_clock (
    .clk_func    (ing_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (write_clk)
  );

  duc_ingest_reset u_ingest_reset (
    .write_clk  (write_clk),
    .ing_rst_n  (ing_rst_n),
    .core_clk   (core_clk),
    .core_reset (reset_shared),
    .write_hold (write_hold),
    .read_hold  (read_hold)
  );

  // configuration
  duc_partition_cfg u_cfg (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .core_clk        (core_clk),
    .fifo_running    (fifo_running),
    .fifo_overflow   (fifo_overflow),
    .fifo_underflow  (fifo_underflow),
    .fifo_level      (fifo_level),
    .nco_freq        (nco_freq),
    .nco_phase       (nco_phase),
    .underflow_clear (underflow_clear)
  );

  // carriers
  for (genvar l = 0; l < CARRIERS; l++) begin : g_lane

    duc_ingest_fifo u_fifo (
      .write_clk       (write_clk),
      .write_hold      (write_hold),
      .write_valid     (ing_valid),
      .write_data      (ing_data[2*IN_WIDTH*l +: 2*IN_WIDTH]),
      .core_clk        (core_clk),
      .core_reset      (reset_shared),
      .read_hold       (read_hold),
      .tick            (tick),
      .restart         (sync_input[l]),
      .underflow_clear (underflow_clear[l]),
      .sample          (sample[l]),
      .sample_valid    (sample_valid[l]),
      .running         (fifo_running[l]),
      .overflow        (fifo_overflow[l]),
      .underflow       (fifo_underflow[l]),
      .level           (fifo_level[4*l +: 4])
    );

    duc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gate_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (carrier_clk[l])
    );

    duc_carrier #(
      .CLEAR_GROUPS (CLEAR_GROUPS)
    ) u_carrier (
      .clk          (carrier_clk[l]),
      .reset        (reset_lane[l]),
      .restart      (sync_input[l]),
      .clear        (clear_lane[l]),
      .sample       (sample[l]),
      .sample_valid (sample_valid[l]),
      .gain         (gain_input[GAIN_WIDTH*l +: GAIN_WIDTH]),
      .nco_freq     (nco_freq[PHASE_WIDTH*l +: PHASE_WIDTH]),
      .nco_phase    (nco_phase[PHASE_WIDTH*l +: PHASE_WIDTH]),
      .out_i        (carrier_i[DATA_WIDTH*l +: DATA_WIDTH]),
      .out_q        (carrier_q[DATA_WIDTH*l +: DATA_WIDTH])
    );

  end

  // partial sum
  duc_partial_sum #(
    .WIDTH (DATA_WIDTH)
  ) u_sum (
    .clk       (core_clk),
    .enable    (enable_last),
    .carrier_i (carrier_i),
    .carrier_q (carrier_q),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
