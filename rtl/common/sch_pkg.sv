package sch_pkg;

  // port and lane counts
  localparam int PORTS = 8;
  localparam int CLASSES = 8;
  localparam int INGRESS = 8;

  // scan chains, set from the flip-flop count of the first synthesis
  localparam int PORT_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS = 18;
  localparam int SCAN_CHAINS = PORTS * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // field widths
  localparam int LENGTH_BITS = 14;
  localparam int STREAM_BITS = 10;
  localparam int ARRIVAL_BITS = 36;
  localparam int DEADLINE_BITS = 24;
  localparam int TIME_BITS = 48;
  localparam int RATE_BITS = 20;
  localparam int STATUS_TIME_BITS = 24;
  localparam int GCL_ADDR_BITS = 8;
  localparam int GCL_WORD_BITS = 34;
  localparam int STREAM_WORD_BITS = 64;

  // grant lane
  localparam int EVENT_BITS = 15;
  localparam logic [1:0] EVENT_GRANT = 2'd0;
  localparam logic [1:0] EVENT_REJECT = 2'd1;
  localparam logic [1:0] EVENT_OVERRUN = 2'd2;
  localparam logic [1:0] EVENT_DROP = 2'd3;

  // register ring packet: valid, write, done, hop, address, data
  localparam int RING_HOP_BITS = 4;
  localparam int RING_ADDR_BITS = 16;
  localparam int RING_DATA_BITS = 32;

  // gate-list operations
  localparam logic [1:0] GATE_OP_SET = 2'd0;
  localparam logic [1:0] GATE_OP_HOLD = 2'd1;
  localparam logic [1:0] GATE_OP_RELEASE = 2'd2;
  localparam logic [1:0] GATE_OP_CQF = 2'd3;

endpackage
