module duc_queue
  import duc_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // write side, cfg_clk
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        push_accepted,
  output logic        clearing,
  output logic [6:0]  level,

  // read side, core_clk
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_ready
);

  localparam int SETTLE = 3;

  logic [6:0]  write_pointer;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_sync;
  logic [6:0]  read_pointer_sync;
  logic [6:0]  fill;
  logic        clear_ack;
  logic [1:0]  settle;
  logic        writable;
  logic        store;

  logic [6:0]  read_pointer;
  logic [6:0]  read_gray;
  logic [6:0]  write_gray_sync;
  logic [6:0]  write_pointer_sync;
  logic        clear_request;
  logic        fetch;
  logic        issue;
  logic [63:0] read_data;

  // pointers cross in Gray code
  duc_sync #(
    .WIDTH  (7),
    .STAGES (3)
  ) u_read_sync (
    .clk (cfg_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  duc_sync #(
    .WIDTH  (7),
    .STAGES (3)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_pointer_sync[i] = ^(read_gray_sync >> i);
      write_pointer_sync[i] = ^(write_gray_sync >> i);
    end
  end

  // write side
  assign fill = write_pointer - read_pointer_sync;
  assign writable = !fill[6] && !clear_request && !clear_ack;
  assign store = push && writable;

  // The read side asks for a clear after every core reset. The write pointer is
  // held at zero until both synchronizers have flushed, then the clear is acknowledged.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      clear_ack <= 1'b0;
      settle <= 2'(SETTLE);
      push_accepted <= 1'b0;
    end else begin
      push_accepted <= store;
      if (!clear_request) begin
        settle <= 2'(SETTLE);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (clear_request) begin
        write_pointer <= '0;
        write_gray <= '0;
        clear_ack <= settle == '0;
      end else begin
        clear_ack <= 1'b0;
        if (store) begin
          write_pointer <= write_pointer + 1'b1;
          write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
        end
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    level <= fill;
  end

  duc_queue_64x64 u_ram (
    .write_clk     (cfg_clk),
    .write         (store),
    .write_address (write_pointer[5:0]),
    .write_data    (push_data),
    .read_clk      (core_clk),
    .read          (issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

  // read side, two cycles from the pointer to the head register
  assign issue = !clear_request && !fetch && (read_pointer != write_pointer_sync) && (!head_valid || head_ready);

  assign clearing = clear_request;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_request <= 1'b1;
    end else if (clear_ack) begin
      clear_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !cfg_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      fetch <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      fetch <= issue;
      if (issue) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
      if (fetch) begin
        head_valid <= 1'b1;
      end else if (head_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch) begin
      head_data <= read_data;
    end
  end

endmodule
