package duc_pkg;

  // sizing
  localparam int CARRIERS = 2;
  localparam int PARTITIONS = 4;
  localparam int LANES = PARTITIONS * CARRIERS;

  // sample formats
  localparam int IN_WIDTH = 16;
  localparam int DATA_WIDTH = 18;
  localparam int PSUM_WIDTH = 20;
  localparam int SUM_WIDTH = 22;
  localparam int DAC_WIDTH = 16;
  localparam int GAIN_WIDTH = 16;
  localparam int PHASE_WIDTH = 32;
  localparam int TIME_WIDTH = 48;

  // ingest fifo
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_PRIME = 4;

  // frame of one input sample
  localparam int FRAME_CYCLES = 12;

  // partition configuration bus
  localparam int CFG_ADDR_WIDTH = 8;
  localparam int CFG_DATA_WIDTH = 32;

  // event queue entry
  localparam int QUEUE_DEPTH = 64;
  localparam logic [3:0] OPCODE_ADD = 4'h1;
  localparam logic [3:0] OPCODE_DROP = 4'h2;
  localparam logic [3:0] OPCODE_ZONE = 4'h3;

  // event to carrier gain, core cycles
  localparam int EVENT_LATENCY = 4;

endpackage
