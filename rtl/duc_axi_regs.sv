module duc_axi_regs
  import duc_pkg::*;
(
  input  logic                                     cfg_clk,
  input  logic                                     cfg_rst_n,
  input  logic                                     cfg_rst_n_sync,
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,

  // AXI4-Lite
  input  logic [15:0]                              s_axi_awaddr,
  input  logic                                     s_axi_awvalid,
  output logic                                     s_axi_awready,
  input  logic [31:0]                              s_axi_wdata,
  input  logic [3:0]                               s_axi_wstrb,
  input  logic                                     s_axi_wvalid,
  output logic                                     s_axi_wready,
  output logic [1:0]                               s_axi_bresp,
  output logic                                     s_axi_bvalid,
  input  logic                                     s_axi_bready,
  input  logic [15:0]                              s_axi_araddr,
  input  logic                                     s_axi_arvalid,
  output logic                                     s_axi_arready,
  output logic [31:0]                              s_axi_rdata,
  output logic [1:0]                               s_axi_rresp,
  output logic                                     s_axi_rvalid,
  input  logic                                     s_axi_rready,

  // time base, scheduler
  output logic                                     arm_write,
  output logic                                     arm_value,
  output logic [TIME_WIDTH-1:0]                    time_load,
  output logic [3:0]                               ramp_shift,
  input  logic                                     armed,
  input  logic                                     time_valid,
  input  logic [TIME_WIDTH-1:0]                    time_now,
  input  logic [1:0]                               zone,
  input  logic                                     late_event,
  input  logic                                     bad_opcode_event,

  // event queue
  output logic                                     queue_push,
  output logic [63:0]                              queue_push_data,
  input  logic                                     queue_push_accepted,
  input  logic                                     queue_clearing,
  input  logic [6:0]                               queue_level,

  // ramp players
  output logic [PARTITIONS-1:0]                    ramp_request,
  output logic                                     ramp_write,
  output logic [7:0]                               ramp_step,
  output logic [63:0]                              ramp_write_data,
  input  logic [PARTITIONS-1:0]                    ramp_done,
  input  logic [PARTITIONS-1:0][63:0]              ramp_read_data,
  input  logic [PARTITIONS-1:0][CARRIERS-1:0]      carrier_state,
  input  logic [PARTITIONS-1:0]                    ignored_event,

  // equalizer
  output logic [4*11*16-1:0]                       coef,

  // overrange monitor
  output logic                                     peak_enable,
  output logic                                     power_enable,
  output logic [3:0]                               window_exponent,
  output logic [31:0]                              peak_threshold,
  output logic [31:0]                              power_threshold,
  input  logic                                     peak_event,
  input  logic                                     power_event,

  // capture
  output logic                                     capture_arm,
  output logic [9:0]                               capture_post_count,
  output logic                                     capture_read_request,
  output logic [9:0]                               capture_read_index,
  input  logic [31:0]                              capture_read_data,
  input  logic                                     capture_read_valid,
  input  logic                                     capture_read_error,
  input  logic                                     capture_armed,
  input  logic                                     capture_triggered,
  input  logic                                     capture_frozen,
  input  logic [9:0]                               capture_trigger_index,

  // partition configuration buses
  output logic [PARTITIONS-1:0]                    part_cfg_sel,
  output logic [PARTITIONS-1:0]                    part_cfg_write,
  output logic [PARTITIONS-1:0][CFG_ADDR_WIDTH-1:0] part_cfg_addr,
  output logic [PARTITIONS-1:0][CFG_DATA_WIDTH-1:0] part_cfg_wdata,
  input  logic [PARTITIONS-1:0][CFG_DATA_WIDTH-1:0] part_cfg_rdata
);

  logic aw_ready;
  logic w_ready;
  logic ar_ready;
  logic b_valid;
  logic r_valid;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_READ_ACCEPT,
    STATE_WRITE_ACCEPT,
    STATE_EXECUTE,
    STATE_WAIT_PARTITION,
    STATE_WAIT_QUEUE,
    STATE_WAIT_RAMP,
    STATE_WAIT_CAPTURE,
    STATE_READ_RESPONSE,
    STATE_WRITE_RESPONSE
  } state_t;

  typedef enum logic [2:0] {
    COMMAND_ARM,
    COMMAND_CLEAR,
    COMMAND_CAPTURE_ARM,
    COMMAND_CAPTURE_READ,
    COMMAND_RAMP
  } command_t;

  localparam logic [31:0] ID_VALUE = 32'h5344_0001;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // register block words
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CONTROL = 5'd1;
  localparam logic [4:0] WORD_TIME_LOAD_LO = 5'd2;
  localparam logic [4:0] WORD_TIME_LOAD_HI = 5'd3;
  localparam logic [4:0] WORD_TIME_NOW_LO = 5'd4;
  localparam logic [4:0] WORD_TIME_NOW_HI = 5'd5;
  localparam logic [4:0] WORD_STATUS = 5'd6;
  localparam logic [4:0] WORD_QUEUE_LEVEL = 5'd7;
  localparam logic [4:0] WORD_QUEUE_LO = 5'd8;
  localparam logic [4:0] WORD_QUEUE_HI = 5'd9;
  localparam logic [4:0] WORD_ZONE = 5'd10;
  localparam logic [4:0] WORD_CARRIER_STATE = 5'd11;
  localparam logic [4:0] WORD_OVR_CONTROL = 5'd16;
  localparam logic [4:0] WORD_OVR_PEAK_THRESHOLD = 5'd17;
  localparam logic [4:0] WORD_OVR_POWER_THRESHOLD = 5'd18;
  localparam logic [4:0] WORD_CAPTURE_CONTROL = 5'd20;
  localparam logic [4:0] WORD_CAPTURE_STATUS = 5'd21;

  state_t                          state;
  logic [15:2]                     address;
  logic                            writing;
  logic [31:0]                     write_data;
  logic                            strobe_full;
  logic [1:0]                      wait_count;

  logic                            in_block;
  logic [4:0]                      block_word;
  logic                            block_valid;
  logic [31:0]                     block_data;
  logic                            in_coef;
  logic [1:0]                      coef_set;
  logic [3:0]                      coef_word;
  logic                            coef_valid;
  logic [3:0]                      coef_tap;
  logic [15:0]                     coef_data;
  logic                            in_partition;
  logic [1:0]                      partition;
  logic [5:0]                      partition_word;
  logic                            partition_valid;
  logic                            in_ramp;
  logic [1:0]                      ramp_partition;
  logic                            ramp_upper;
  logic                            in_capture;
  logic                            mapped;

  logic [31:0]                     queue_low;
  logic [31:0]                     ramp_hold;
  logic [15:0]                     time_now_high;
  logic                            push_error;
  logic [CFG_DATA_WIDTH-1:0]       partition_data [PARTITIONS];

  logic                            command;
  command_t                        command_kind;
  logic                            command_seen;
  logic                            command_first;
  logic                            ramp_finished;
  logic                            capture_finished;
  logic                            capture_failed;
  logic [31:0]                     capture_data;
  logic                            late;
  logic                            ignored;
  logic                            bad_opcode;
  logic                            overrange_peak;
  logic                            overrange_power;
  logic [PARTITIONS*4-1:0]         carrier_bits;

  // address decode
  assign in_block = address[15:7] == '0;
  assign block_word = address[6:2];
  assign in_coef = address[15:8] == 8'h04;
  assign coef_set = address[7:6];
  assign coef_word = address[5:2];
  assign coef_valid = coef_word <= 4'd5 || (coef_word >= 4'd8 && coef_word <= 4'd12);
  assign coef_tap = coef_word <= 4'd5 ? coef_word : coef_word - 4'd2;
  assign in_partition = address[15:10] == 6'b000010;
  assign partition = address[9:8];
  assign partition_word = address[7:2];
  assign partition_valid = partition_word[5:4] == 2'd0 && partition_word[1:0] != 2'd3;
  assign in_ramp = address[15:12] == 4'h1 || address[15:12] == 4'h2;
  assign ramp_partition = {address[13], address[11]};
  assign ramp_upper = address[2];
  assign in_capture = address[15:12] == 4'h4;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int l = 0; l < 4; l++) begin
        carrier_bits[4*p+l] = l < CARRIERS ? carrier_state[p][l] : 1'b0;
      end
    end
  end

  always_comb begin
    block_valid = 1'b1;
    block_data = '0;
    case (block_word)
      WORD_ID: block_data = ID_VALUE;
      WORD_CONTROL: block_data = {20'd0, ramp_shift, 7'd0, armed};
      WORD_TIME_LOAD_LO: block_data = time_load[31:0];
      WORD_TIME_LOAD_HI: block_data = {16'd0, time_load[47:32]};
      WORD_TIME_NOW_LO: block_data = time_now[31:0];
      WORD_TIME_NOW_HI: block_data = {16'd0, time_now_high};
      WORD_STATUS: block_data = {22'd0, overrange_power, overrange_peak, push_error, bad_opcode, ignored, late, 2'd0, armed, time_valid};
      WORD_QUEUE_LEVEL: block_data = {25'd0, queue_level};
      WORD_QUEUE_LO: block_data = '0;
      WORD_QUEUE_HI: block_data = '0;
      WORD_ZONE: block_data = {30'd0, zone};
      WORD_CARRIER_STATE: block_data = 32'(carrier_bits);
      WORD_OVR_CONTROL: block_data = {20'd0, window_exponent, 6'd0, power_enable, peak_enable};
      WORD_OVR_PEAK_THRESHOLD: block_data = peak_threshold;
      WORD_OVR_POWER_THRESHOLD: block_data = power_threshold;
      WORD_CAPTURE_CONTROL: block_data = {6'd0, capture_post_count, 15'd0, capture_armed};
      WORD_CAPTURE_STATUS: block_data = {6'd0, capture_trigger_index, 13'd0, capture_frozen, capture_triggered, capture_armed};
      default: block_valid = 1'b0;
    endcase
  end

  always_comb begin
    coef_data = '0;
    for (int set = 0; set < 4; set++) begin
      for (int tap = 0; tap < 11; tap++) begin
        if (coef_set == 2'(set) && coef_tap == 4'(tap)) begin
          coef_data = coef[(set * 11 + tap) * 16 +: 16];
        end
      end
    end
  end
  assign mapped = (in_block && block_valid) || (in_coef && coef_valid) || (in_partition && partition_valid) || in_ramp || in_capture;

  // access state machine, one access at a time, reads first
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= STATE_IDLE;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
      command <= 1'b0;
      queue_push <= 1'b0;
      part_cfg_sel <= '0;
    end else begin
      command <= 1'b0;
      queue_push <= 1'b0;
      part_cfg_sel <= '0;
      case (state)
        STATE_IDLE: begin
          if (s_axi_arvalid) begin
            ar_ready <= 1'b1;
            state <= STATE_READ_ACCEPT;
          end else if (s_axi_awvalid && s_axi_wvalid) begin
            aw_ready <= 1'b1;
            w_ready <= 1'b1;
            state <= STATE_WRITE_ACCEPT;
          end
        end
        STATE_READ_ACCEPT: begin
          ar_ready <= 1'b0;
          state <= STATE_EXECUTE;
        end
        STATE_WRITE_ACCEPT: begin
          aw_ready <= 1'b0;
          w_ready <= 1'b0;
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (!mapped || (writing && !strobe_full)) begin
            state <= writing ? STATE_WRITE_RESPONSE : STATE_READ_RESPONSE;
          end else if (in_partition && !writing) begin
            part_cfg_sel[partition] <= 1'b1;
            state <= STATE_WAIT_PARTITION;
          end else if (in_partition) begin
            part_cfg_sel[partition] <= 1'b1;
            state <= STATE_WRITE_RESPONSE;
          end else if (in_ramp && !(writing && !ramp_upper)) begin
            command <= 1'b1;
            state <= STATE_WAIT_RAMP;
          end else if (in_capture && !writing) begin
            command <= 1'b1;
            state <= STATE_WAIT_CAPTURE;
          end else if (in_block && writing && block_word == WORD_QUEUE_HI) begin
            queue_push <= 1'b1;
            state <= STATE_WAIT_QUEUE;
          end else begin
            if (in_block && writing && (block_word == WORD_CONTROL || block_word == WORD_STATUS)) begin
              command <= 1'b1;
            end
            if (in_block && writing && block_word == WORD_CAPTURE_CONTROL && write_data[0]) begin
              command <= 1'b1;
            end
            state <= writing ? STATE_WRITE_RESPONSE : STATE_READ_RESPONSE;
          end
        end
        STATE_WAIT_PARTITION: begin
          if (wait_count == '0) begin
            state <= STATE_READ_RESPONSE;
          end
        end
        STATE_WAIT_QUEUE: begin
          if (wait_count == '0) begin
            state <= STATE_WRITE_RESPONSE;
          end
        end
        STATE_WAIT_RAMP: begin
          if (ramp_finished) begin
            state <= writing ? STATE_WRITE_RESPONSE : STATE_READ_RESPONSE;
          end
        end
        STATE_WAIT_CAPTURE: begin
          if (capture_finished) begin
            state <= STATE_READ_RESPONSE;
          end
        end
        STATE_READ_RESPONSE: begin
          if (s_axi_rvalid && s_axi_rready) begin
            r_valid <= 1'b0;
            state <= STATE_IDLE;
          end else begin
            r_valid <= 1'b1;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (s_axi_bvalid && s_axi_bready) begin
            b_valid <= 1'b0;
            state <= STATE_IDLE;
          end else begin
            b_valid <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // access registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address <= '0;
      writing <= 1'b0;
      write_data <= '0;
      strobe_full <= 1'b0;
    end else if (s_axi_arready && s_axi_arvalid) begin
      address <= s_axi_araddr[15:2];
      writing <= 1'b0;
    end else if (s_axi_awready && s_axi_awvalid) begin
      address <= s_axi_awaddr[15:2];
      writing <= 1'b1;
      write_data <= s_axi_wdata;
      strobe_full <= s_axi_wstrb == 4'b1111;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == STATE_EXECUTE) begin
      wait_count <= in_partition ? 2'd3 : 2'd1;
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end
    if (state == STATE_EXECUTE) begin
      if (in_ramp) begin
        command_kind <= COMMAND_RAMP;
      end else if (in_capture) begin
        command_kind <= COMMAND_CAPTURE_READ;
      end else if (block_word == WORD_STATUS) begin
        command_kind <= COMMAND_CLEAR;
      end else if (block_word == WORD_CAPTURE_CONTROL) begin
        command_kind <= COMMAND_CAPTURE_ARM;
      end else begin
        command_kind <= COMMAND_ARM;
      end
    end
  end

  // responses
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (state == STATE_EXECUTE) begin
        s_axi_bresp <= (!mapped || !strobe_full) ? RESPONSE_SLVERR : RESPONSE_OKAY;
        s_axi_rresp <= mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
        if (!mapped) begin
          s_axi_rdata <= '0;
        end else if (in_coef) begin
          s_axi_rdata <= {16'd0, coef_data};
        end else begin
          s_axi_rdata <= block_data;
        end
      end
      if (state == STATE_WAIT_PARTITION && wait_count == '0) begin
        s_axi_rdata <= partition_data[partition];
      end
      // A push that a core reset swept before its response was shown is answered SLVERR.
      if (state == STATE_WAIT_QUEUE && wait_count == '0 && (!queue_push_accepted || queue_clearing)) begin
        s_axi_bresp <= RESPONSE_SLVERR;
      end
      if (state == STATE_WRITE_RESPONSE && !b_valid && in_block && block_word == WORD_QUEUE_HI && queue_clearing) begin
        s_axi_bresp <= RESPONSE_SLVERR;
      end
      if (state == STATE_WAIT_RAMP && ramp_finished) begin
        s_axi_rdata <= ramp_upper ? ramp_read_data[ramp_partition][63:32] : ramp_read_data[ramp_partition][31:0];
      end
      if (state == STATE_WAIT_CAPTURE && capture_finished) begin
        s_axi_rdata <= capture_failed ? '0 : capture_data;
        s_axi_rresp <= capture_failed ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // read-write registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ramp_shift <= 4'd3;
      time_load <= '0;
      time_now_high <= '0;
      push_error <= 1'b0;
      queue_low <= '0;
      ramp_hold <= '0;
      peak_enable <= 1'b0;
      power_enable <= 1'b0;
      window_exponent <= '0;
      peak_threshold <= '0;
      power_threshold <= '0;
      capture_post_count <= '0;
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 11; t++) begin
          coef[(s * 11 + t) * 16 +: 16] <= duc_coef_pkg::EQ_DEFAULT[s][t];
        end
      end
    end else begin
      if (state == STATE_EXECUTE && !writing && mapped && in_block && block_word == WORD_TIME_NOW_LO) begin
        time_now_high <= time_now[47:32];
      end
      if (state == STATE_WAIT_QUEUE && wait_count == '0 && (!queue_push_accepted || queue_clearing)) begin
        push_error <= 1'b1;
      end else if (state == STATE_EXECUTE && writing && strobe_full && in_block && block_word == WORD_STATUS && write_data[7]) begin
        push_error <= 1'b0;
      end
      if (state == STATE_EXECUTE && writing && strobe_full && in_block) begin
        case (block_word)
          WORD_CONTROL: ramp_shift <= write_data[11:8];
          WORD_TIME_LOAD_LO: time_load[31:0] <= write_data;
          WORD_TIME_LOAD_HI: time_load[47:32] <= write_data[15:0];
          WORD_QUEUE_LO: queue_low <= write_data;
          WORD_OVR_CONTROL: begin
            peak_enable <= write_data[0];
            power_enable <= write_data[1];
            window_exponent <= write_data[11:8];
          end
          WORD_OVR_PEAK_THRESHOLD: peak_threshold <= write_data;
          WORD_OVR_POWER_THRESHOLD: power_threshold <= write_data;
          WORD_CAPTURE_CONTROL: capture_post_count <= write_data[25:16];
          default: ;
        endcase
      end
      for (int set = 0; set < 4; set++) begin
        for (int tap = 0; tap < 11; tap++) begin
          if (state == STATE_EXECUTE && writing && strobe_full && in_coef && coef_valid && coef_set == 2'(set) && coef_tap == 4'(tap)) begin
            coef[(set * 11 + tap) * 16 +: 16] <= write_data[15:0];
          end
        end
      end
      if (state == STATE_EXECUTE && writing && strobe_full && in_ramp && !ramp_upper) begin
        ramp_hold <= write_data;
      end
    end
  end

  // requests to the core domain hold their operands in these registers
  assign arm_value = write_data[0];
  assign queue_push_data = {write_data, queue_low};
  assign ramp_write = writing;
  assign ramp_step = address[10:3];
  assign ramp_write_data = {write_data, ramp_hold};
  assign capture_read_index = address[11:2];

  // partition send and input registers
  always_ff @(posedge cfg_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!cfg_rst_n) begin
        part_cfg_write[p] <= 1'b0;
        part_cfg_addr[p] <= '0;
        part_cfg_wdata[p] <= '0;
      end else if (state == STATE_EXECUTE && in_partition && partition == 2'(p)) begin
        part_cfg_write[p] <= writing;
        part_cfg_addr[p] <= CFG_ADDR_WIDTH'(partition_word);
        part_cfg_wdata[p] <= write_data;
      end
      partition_data[p] <= part_cfg_rdata[p];
    end
  end

  // A command register is high for one cfg_clk cycle, which is two core cycles,
  // so the core side acts on its first cycle only.
  always_ff @(posedge core_clk) begin
    command_seen <= command;
  end

  assign command_first = command && !command_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arm_write <= 1'b0;
      capture_arm <= 1'b0;
      capture_read_request <= 1'b0;
      ramp_request <= '0;
    end else begin
      arm_write <= command_first && command_kind == COMMAND_ARM;
      capture_arm <= command_first && command_kind == COMMAND_CAPTURE_ARM;
      capture_read_request <= command_first && command_kind == COMMAND_CAPTURE_READ;
      for (int p = 0; p < PARTITIONS; p++) begin
        ramp_request[p] <= command_first && command_kind == COMMAND_RAMP && ramp_partition == 2'(p);
      end
    end
  end

  // A core reset ends a waiting access with the finished flags set, so the
  // access completes after the release.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ramp_finished <= 1'b1;
      capture_finished <= 1'b1;
      capture_failed <= 1'b0;
      capture_data <= '0;
    end else begin
      if (command_first && command_kind == COMMAND_RAMP) begin
        ramp_finished <= 1'b0;
      end else if (|ramp_done) begin
        ramp_finished <= 1'b1;
      end
      if (command_first && command_kind == COMMAND_CAPTURE_READ) begin
        capture_finished <= 1'b0;
        capture_failed <= 1'b0;
      end else if (capture_read_valid || capture_read_error) begin
        capture_finished <= 1'b1;
        capture_failed <= capture_read_error;
        capture_data <= capture_read_data;
      end
    end
  end

  // sticky status bits from the core domain
  always_ff @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      late <= 1'b0;
      ignored <= 1'b0;
      bad_opcode <= 1'b0;
      overrange_peak <= 1'b0;
      overrange_power <= 1'b0;
    end else begin
      if (late_event) begin
        late <= 1'b1;
      end else if (command_first && command_kind == COMMAND_CLEAR && write_data[4]) begin
        late <= 1'b0;
      end
      if (|ignored_event) begin
        ignored <= 1'b1;
      end else if (command_first && command_kind == COMMAND_CLEAR && write_data[5]) begin
        ignored <= 1'b0;
      end
      if (bad_opcode_event) begin
        bad_opcode <= 1'b1;
      end else if (command_first && command_kind == COMMAND_CLEAR && write_data[6]) begin
        bad_opcode <= 1'b0;
      end
      if (peak_event) begin
        overrange_peak <= 1'b1;
      end else if (command_first && command_kind == COMMAND_CLEAR && write_data[8]) begin
        overrange_peak <= 1'b0;
      end
      if (power_event) begin
        overrange_power <= 1'b1;
      end else if (command_first && command_kind == COMMAND_CLEAR && write_data[9]) begin
        overrange_power <= 1'b0;
      end
    end
  end

  // The synchronizer's output falls with cfg_rst_n at once, also before cfg_clk runs after a
  // core reset, so no handshake completes while the slave is in reset.
  assign s_axi_awready = aw_ready && cfg_rst_n_sync;
  assign s_axi_wready = w_ready && cfg_rst_n_sync;
  assign s_axi_arready = ar_ready && cfg_rst_n_sync;
  assign s_axi_bvalid = b_valid && cfg_rst_n_sync;
  assign s_axi_rvalid = r_valid && cfg_rst_n_sync;

endmodule
