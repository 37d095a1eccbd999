module duc_partition_cfg
  import duc_pkg::*;
(
  // configuration bus
  input  logic                            cfg_clk,
  input  logic                            cfg_rst_n,
  input  logic                            cfg_sel,
  input  logic                            cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]       cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]       cfg_wdata,
  output logic [CFG_DATA_WIDTH-1:0]       cfg_rdata,

  // core side
  input  logic                            core_clk,
  input  logic [CARRIERS-1:0]             fifo_running,
  input  logic [CARRIERS-1:0]             fifo_overflow,
  input  logic [CARRIERS-1:0]             fifo_underflow,
  input  logic [CARRIERS*4-1:0]           fifo_level,
  output logic [CARRIERS*PHASE_WIDTH-1:0] nco_freq,
  output logic [CARRIERS*PHASE_WIDTH-1:0] nco_phase,
  output logic [CARRIERS-1:0]             underflow_clear
);

  localparam int LANE_WIDTH = CFG_ADDR_WIDTH - 2;

  // word within a lane's group of four
  localparam logic [1:0] WORD_FREQ = 2'd0;
  localparam logic [1:0] WORD_PHASE = 2'd1;
  localparam logic [1:0] WORD_STATUS = 2'd2;

  logic                        cfg_reset;
  logic                        select;
  logic                        write;
  logic [CFG_ADDR_WIDTH-1:0]   address;
  logic [CFG_DATA_WIDTH-1:0]   write_data;
  logic [LANE_WIDTH-1:0]       lane;
  logic [1:0]                  word;

  logic [PHASE_WIDTH-1:0]      freq_register [CARRIERS];
  logic [PHASE_WIDTH-1:0]      phase_register [CARRIERS];
  logic [CARRIERS-1:0]         clear_request;
  logic [CFG_DATA_WIDTH-1:0]   read_word;

  // input registers
  always_ff @(posedge cfg_clk) begin
    cfg_reset <= !cfg_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      select <= 1'b0;
    end else begin
      select <= cfg_sel;
    end
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  assign lane = address[CFG_ADDR_WIDTH-1:2];
  assign word = address[1:0];

  // lane registers
  always_ff @(posedge cfg_clk) begin
    for (int l = 0; l < CARRIERS; l++) begin
      if (cfg_reset) begin
        freq_register[l] <= '0;
        phase_register[l] <= '0;
        clear_request[l] <= 1'b0;
      end else begin
        if (select && write && lane == LANE_WIDTH'(l) && word == WORD_FREQ) begin
          freq_register[l] <= write_data;
        end
        if (select && write && lane == LANE_WIDTH'(l) && word == WORD_PHASE) begin
          phase_register[l] <= write_data;
        end
        clear_request[l] <= select && write && lane == LANE_WIDTH'(l) && word == WORD_STATUS && write_data[2];
      end
    end
  end

  // read path
  always_comb begin
    read_word = '0;
    for (int l = 0; l < CARRIERS; l++) begin
      if (lane == LANE_WIDTH'(l)) begin
        case (word)
          WORD_FREQ: read_word = freq_register[l];
          WORD_PHASE: read_word = phase_register[l];
          WORD_STATUS: read_word = {24'd0, fifo_level[4*l +: 4], 1'b0, fifo_underflow[l], fifo_overflow[l], fifo_running[l]};
          default: read_word = '0;
        endcase
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_rdata <= '0;
    end else if (select && !write) begin
      cfg_rdata <= read_word;
    end
  end

  // core copies
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < CARRIERS; l++) begin
      nco_freq[PHASE_WIDTH*l +: PHASE_WIDTH] <= freq_register[l];
      nco_phase[PHASE_WIDTH*l +: PHASE_WIDTH] <= phase_register[l];
      underflow_clear[l] <= clear_request[l];
    end
  end

endmodule
