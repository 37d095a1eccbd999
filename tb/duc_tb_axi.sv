`timescale 1ns/1ps

module duc_tb_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clk,

  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int READ_LATENCY_LIMIT = 12;
  localparam int TIMEOUT_EDGES = 400;

  int errors = 0;
  int cycle = 0;
  real skew_ns = 0.15;

  // cfg_clk cycles of bready or rready low after a response is offered
  int response_hold = 0;

  // transfer given up under cfg_rst_n
  bit aborted = 0;

  bit align = 1;
  realtime last_drive_time = -1.0;

  int writes_accepted = 0;
  int writes_answered = 0;
  int reads_accepted = 0;
  int reads_answered = 0;
  int worst_read_latency = 0;

  // last bvalid rise, for the reset sweeps
  realtime bvalid_rise_time = 0.0;
  always @(posedge bvalid) begin
    bvalid_rise_time = $realtime;
  end

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d axi: %s", cycle, message);
  endfunction

  // Inputs are driven just after the rising edge and outputs are sampled just
  // after the falling edge, to avoid a race with core_clk edges in between.
  task automatic drive_point();
    @(posedge clk);
    #(skew_ns);
    last_drive_time = $realtime;
  endtask

  task automatic sample_point();
    @(negedge clk);
    #(skew_ns);
  endtask

  // With align cleared, the next transfer starts and samples at once. This is
  // safe only while cfg_clk is stopped or the slave holds its ready signals low.
  task automatic start_transfer();
    if (align) begin
      if ($realtime != last_drive_time) begin
        drive_point();
      end
    end
  endtask

  task automatic first_sample();
    if (align) begin
      sample_point();
    end else begin
      #(skew_ns / 4.0);
    end
    align = 1;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    int hold;
    int waited;

    start_transfer();
    aborted = 0;
    response = 2'b11;
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    bready = 0;
    address_done = 0;
    data_done = 0;
    waited = 0;
    first_sample();

    // address and data
    forever begin
      address_now = awvalid && awready;
      data_now = wvalid && wready;
      drive_point();
      if (!rst_n) begin
        abort_transfer();
        return;
      end
      if (address_now) begin
        address_done = 1;
        awvalid = 0;
      end
      if (data_now) begin
        data_done = 1;
        wvalid = 0;
      end
      if (address_done && data_done) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        fail($sformatf("write 0x%04h not accepted after %0d cfg_clk cycles", address, waited));
        abort_transfer();
        return;
      end
      sample_point();
    end

    // response
    hold = response_hold;
    bready = (hold == 0);
    waited = 0;
    forever begin
      sample_point();
      response_now = bvalid && bready;
      if (response_now) begin
        response = bresp;
      end
      drive_point();
      if (!rst_n) begin
        abort_transfer();
        return;
      end
      if (response_now) begin
        bready = 0;
        break;
      end
      if (bvalid && !bready) begin
        if (hold > 0) begin
          hold--;
        end
        bready = (hold == 0);
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        fail($sformatf("write 0x%04h has no response after %0d cfg_clk cycles", address, waited));
        abort_transfer();
        return;
      end
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    bit address_done;
    bit address_now;
    bit response_now;
    bit offered;
    int hold;
    int waited;
    int latency;

    start_transfer();
    aborted = 0;
    data = 0;
    response = 2'b11;
    araddr = address;
    arvalid = 1;
    rready = 0;
    address_done = 0;
    offered = 0;
    hold = response_hold;
    waited = 0;
    latency = 0;
    first_sample();

    forever begin
      address_now = arvalid && arready;
      response_now = address_done && rvalid && rready;
      if (response_now) begin
        data = rdata;
        response = rresp;
      end
      if (address_done && rvalid && !offered) begin
        offered = 1;
        if (latency > worst_read_latency) begin
          worst_read_latency = latency;
        end
        if (latency > READ_LATENCY_LIMIT) begin
          fail($sformatf("read 0x%04h answered after %0d cfg_clk cycles, limit %0d",
                         address, latency, READ_LATENCY_LIMIT));
        end
      end
      drive_point();
      if (!rst_n) begin
        abort_transfer();
        return;
      end
      latency++;
      if (address_now) begin
        address_done = 1;
        arvalid = 0;
        rready = (hold == 0);
      end
      if (response_now) begin
        rready = 0;
        break;
      end
      if (offered && !rready) begin
        if (hold > 0) begin
          hold--;
        end
        rready = (hold == 0);
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        fail($sformatf("read 0x%04h has no response after %0d cfg_clk cycles", address, waited));
        abort_transfer();
        return;
      end
      sample_point();
    end
  endtask

  // give up a transfer on cfg_rst_n
  task automatic abort_transfer();
    aborted = 1;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
  endtask

  // protocol monitor, sampled where the master samples
  logic       previous_bvalid = 0;
  logic       previous_bready = 0;
  logic [1:0] previous_bresp = 0;
  logic       previous_rvalid = 0;
  logic       previous_rready = 0;
  logic [31:0] previous_rdata = 0;
  logic [1:0] previous_rresp = 0;
  int         reset_edges = 0;

  always begin
    sample_point();
    if (!rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // no transfer is taken while the slave is in reset
    if (reset_edges >= 3 && (awready || wready || arready)) begin
      fail($sformatf("ready high during cfg_rst_n: awready %0b wready %0b arready %0b",
                     awready, wready, arready));
    end
    if (!rst_n) begin
      writes_accepted = writes_answered;
      reads_accepted = reads_answered;
    end

    // a response is held until it is taken
    if (previous_bvalid && !previous_bready && rst_n) begin
      if (!bvalid || bresp != previous_bresp) begin
        fail($sformatf("write response withdrawn or changed: bvalid %0b bresp %0d, was %0d",
                       bvalid, bresp, previous_bresp));
      end
    end
    if (previous_rvalid && !previous_rready && rst_n) begin
      if (!rvalid || rdata != previous_rdata || rresp != previous_rresp) begin
        fail($sformatf("read response withdrawn or changed: rvalid %0b rdata 0x%08h rresp %0d, was 0x%08h %0d",
                       rvalid, rdata, rresp, previous_rdata, previous_rresp));
      end
    end

    // responses only for accepted transfers
    if (rst_n) begin
      if (awvalid && awready) begin
        writes_accepted++;
      end
      if (arvalid && arready) begin
        reads_accepted++;
      end
      if (bvalid && bready) begin
        writes_answered++;
        if (writes_answered > writes_accepted) begin
          fail("write response without a write");
        end
      end
      if (rvalid && rready) begin
        reads_answered++;
        if (reads_answered > reads_accepted) begin
          fail("read response without a read");
        end
      end
      if (bvalid && (bresp == 2'b01 || bresp == 2'b11)) begin
        fail($sformatf("illegal write response %0d", bresp));
      end
      if (rvalid && (rresp == 2'b01 || rresp == 2'b11)) begin
        fail($sformatf("illegal read response %0d", rresp));
      end
    end

    previous_bvalid = bvalid;
    previous_bready = bready;
    previous_bresp = bresp;
    previous_rvalid = rvalid;
    previous_rready = rready;
    previous_rdata = rdata;
    previous_rresp = rresp;
  end

endmodule
