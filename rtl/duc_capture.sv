module duc_capture
  import duc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [DAC_WIDTH-1:0] dac_i,
  input  logic [DAC_WIDTH-1:0] dac_q,
  input  logic                 dac_ovr,
  input  logic                 arm,
  input  logic [9:0]           post_count,
  input  logic                 read_request,
  input  logic [9:0]           read_index,
  output logic [31:0]          read_data,
  output logic                 read_valid,
  output logic                 read_error,
  output logic                 armed,
  output logic                 triggered,
  output logic                 frozen,
  output logic [9:0]           trigger_index
);

  localparam int FLAG_DELAY = 5;

  logic [31:0]      sample_delay [FLAG_DELAY];
  logic [31:0]      sample;
  logic [9:0]       post_count_core;

  logic             writing;
  logic             taking;
  logic             trigger;
  logic             last;
  logic [9:0]       write_index;
  logic [9:0]       remaining;
  logic [1:0]       finish_stage;

  logic [1:0]       sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [63:0]      sram_data;
  logic [63:0]      sram_read_data [2];
  logic [63:0]      bank_data;

  logic             read_accept;
  logic [1:0]       read_stage;
  logic [1:0]       error_stage;
  logic             read_bank [2];
  logic             read_half [2];

  // align each sample with its flag
  always_ff @(posedge core_clk) begin
    sample_delay[0] <= {dac_q, dac_i};
    for (int k = 1; k < FLAG_DELAY; k++) begin
      sample_delay[k] <= sample_delay[k-1];
    end
    post_count_core <= post_count;
  end

  assign sample = sample_delay[FLAG_DELAY-1];

  // ring control
  assign writing = armed || (triggered && !frozen);
  assign taking = writing && (finish_stage == 2'b00);
  assign trigger = armed && dac_ovr;

  always_comb begin
    last = 1'b0;
    if (trigger) begin
      last = post_count_core == '0;
    end else if (triggered) begin
      last = remaining == 10'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      triggered <= 1'b0;
      frozen <= 1'b0;
      finish_stage <= 2'b00;
      trigger_index <= '0;
    end else if (arm) begin
      armed <= 1'b1;
      triggered <= 1'b0;
      frozen <= 1'b0;
      finish_stage <= 2'b00;
    end else begin
      finish_stage <= {finish_stage[0], 1'b0};
      if (taking && trigger) begin
        armed <= 1'b0;
        triggered <= 1'b1;
        trigger_index <= write_index;
      end
      if (taking && last && write_index[0]) begin
        frozen <= 1'b1;
      end
      if (taking && last && !write_index[0]) begin
        finish_stage <= 2'b01;
      end
      if (finish_stage[1]) begin
        frozen <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (arm) begin
      write_index <= '0;
    end else if (taking) begin
      write_index <= write_index + 1'b1;
    end
    if (trigger) begin
      remaining <= post_count_core;
    end else if (taking) begin
      remaining <= remaining - 1'b1;
    end
  end

  // sram inputs, shared by the ring and the read port
  assign read_accept = read_request && !writing;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sram_enable <= 2'b00;
    end else if (taking && (write_index[0] || last)) begin
      sram_enable <= write_index[9] ? 2'b10 : 2'b01;
    end else if (finish_stage[1]) begin
      sram_enable <= write_index[9] ? 2'b10 : 2'b01;
    end else if (read_accept) begin
      sram_enable <= read_index[9] ? 2'b10 : 2'b01;
    end else begin
      sram_enable <= 2'b00;
    end
  end

  // A freeze on an even index reads its word back first, so that the odd half is rewritten unchanged.
  always_ff @(posedge core_clk) begin
    if (taking) begin
      sram_write <= write_index[0];
      sram_address <= write_index[8:1];
    end else if (finish_stage[1]) begin
      sram_write <= 1'b1;
    end else if (read_accept) begin
      sram_write <= 1'b0;
      sram_address <= read_index[8:1];
    end
    if (taking && !write_index[0]) begin
      sram_data[31:0] <= sample;
    end
    if (taking && write_index[0]) begin
      sram_data[63:32] <= sample;
    end
    if (finish_stage[1]) begin
      sram_data[63:32] <= bank_data[63:32];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    duc_sram_256x64 u_sram (
      .clk        (core_clk),
      .enable     (sram_enable[b]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_data),
      .read_data  (sram_read_data[b])
    );
  end

  // read port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_stage <= 2'b00;
      error_stage <= 2'b00;
      read_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], read_accept};
      error_stage <= {error_stage[0], read_request && writing};
      read_valid <= read_stage[1];
      read_error <= error_stage[1];
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank[0] <= read_index[9];
    read_half[0] <= read_index[0];
    read_bank[1] <= read_bank[0];
    read_half[1] <= read_half[0];
  end

  always_comb begin
    if (finish_stage[1]) begin
      bank_data = sram_read_data[write_index[9]];
    end else begin
      bank_data = sram_read_data[read_bank[1]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_stage[1]) begin
      read_data <= '0;
    end else if (read_half[1]) begin
      read_data <= bank_data[63:32];
    end else begin
      read_data <= bank_data[31:0];
    end
  end

endmodule
