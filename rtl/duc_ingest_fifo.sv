module duc_ingest_fifo
  import duc_pkg::*;
(
  // write side
  input  logic                      write_clk,
  input  logic                      write_hold,
  input  logic                      write_valid,
  input  logic [2*IN_WIDTH-1:0]     write_data,

  // read side
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      read_hold,
  input  logic                      tick,
  input  logic                      restart,
  input  logic                      underflow_clear,
  output logic [2*IN_WIDTH-1:0]     sample,
  output logic                      sample_valid,

  // status
  output logic                      running,
  output logic                      overflow,
  output logic                      underflow,
  output logic [3:0]                level
);

  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [2*IN_WIDTH-1:0]     memory [FIFO_DEPTH];

  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [POINTER_WIDTH-1:0]  write_gray;
  logic [POINTER_WIDTH-1:0]  read_gray_seen;
  logic                      full;
  logic                      write_enable;
  logic                      overflow_write;

  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [POINTER_WIDTH-1:0]  read_pointer_next;
  logic [POINTER_WIDTH-1:0]  read_gray;
  logic [POINTER_WIDTH-1:0]  write_gray_seen;
  logic [POINTER_WIDTH-1:0]  write_pointer_seen;
  logic [POINTER_WIDTH-1:0]  count;
  logic                      primed;
  logic                      take;
  logic                      empty_tick;

  // write side
  assign full = write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_seen[POINTER_WIDTH-3:0]};
  assign write_enable = write_valid && !write_hold && !full;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      overflow_write <= 1'b0;
    end else if (write_valid && full) begin
      overflow_write <= 1'b1;
    end
  end

  duc_sync #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (3)
  ) u_read_gray_seen (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // read side
  duc_sync #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (3)
  ) u_write_gray_seen (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  duc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_overflow_seen (
    .clk (core_clk),
    .d   (overflow_write),
    .q   (overflow)
  );

  always_comb begin
    write_pointer_seen[POINTER_WIDTH-1] = write_gray_seen[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      write_pointer_seen[i] = write_pointer_seen[i+1] ^ write_gray_seen[i];
    end
  end

  assign count = read_hold ? '0 : write_pointer_seen - read_pointer;
  assign level = count;
  assign primed = running ? count != '0 : count >= POINTER_WIDTH'(FIFO_PRIME);
  assign take = tick && primed;
  assign empty_tick = tick && running && !read_hold && count == '0;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      running <= 1'b0;
    end else if (tick) begin
      running <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      underflow <= 1'b0;
    end else if (empty_tick) begin
      underflow <= 1'b1;
    end else if (underflow_clear) begin
      underflow <= 1'b0;
    end
  end

  // output register, zero on a tick without a word
  always_ff @(posedge core_clk) begin
    sample <= take ? memory[read_pointer[ADDRESS_WIDTH-1:0]] : '0;
    sample_valid <= tick && !restart;
  end

endmodule
