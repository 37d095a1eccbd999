module ramp_restart (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ramp_tick,
  input  logic [3:0]  commit_add,
  input  logic [3:0]  commit_drop,
  input  logic [3:0]  front_add,
  input  logic [3:0]  front_drop,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_step,
  input  logic [63:0] access_write_data
);

  logic [1:0] carrier_en;
  logic [1:0] nco_sync;

  duc_ramp_player u_ramp (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ramp_tick         (ramp_tick),
    .commit_add        (commit_add),
    .commit_drop       (commit_drop),
    .front_add         (front_add),
    .front_drop        (front_drop),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_step       (access_step),
    .access_write_data (access_write_data),
    .access_done       (),
    .access_read_data  (),
    .carrier_state     (),
    .ignored_event     (),
    .gain              (),
    .carrier_en        (carrier_en),
    .nco_sync          (nco_sync)
  );

  // ramp ticks at least 8 cycles apart, as RAMP_SHIFT of 3 or more gives them
  logic [2:0] since_tick = '0;
  always_ff @(posedge core_clk) begin
    if (ramp_tick) begin
      since_tick <= 3'd1;
    end else if (since_tick != '0) begin
      since_tick <= since_tick + 1'b1;
    end
  end

  // from a core reset on, a carrier enable rises only together with its restart
  logic       started = 1'b0;
  logic [1:0] enable_last;
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    enable_last <= carrier_en;
  end

  always_comb begin
    assume (!ramp_tick || since_tick == '0);
    if (!started) begin
      assume (!core_rst_n);
    end else begin
      assert ((carrier_en & ~enable_last & ~nco_sync) == '0);
    end
  end

endmodule
