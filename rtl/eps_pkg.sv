// Edge pulse synthesizer: shared constants
package eps_pkg;

  // Shape size
  localparam int SEGMENTS = 8;
  localparam int BREAKPOINTS = SEGMENTS - 1;
  localparam int BP_WIDTH = 12;
  localparam int COEF_WIDTH = 16;

  // Sample bus
  localparam int TILES = 8;
  localparam int LANES = 16;
  localparam int SAMPLE_WIDTH = 14;

  // Fixed latency: dac_data in cycle c + LATENCY carries the samples of cycle c
  localparam int LATENCY = 17;

  // Input rules, in cycles
  localparam int LEAD_MIN = 8;
  localparam int CHANGE_LEAD_MIN = 12;
  localparam int SPACING_MIN = 12;

  // Phase arithmetic
  localparam int PHASE_WIDTH = 35;
  localparam int STEP_WIDTH = 29;
  localparam logic [STEP_WIDTH-1:0] STEP_MAX = 29'h1000_0000;

  // Descriptor fields
  localparam int DESC_WIDTH = 128;
  localparam int COUNTER_WIDTH = 48;

  // Descriptor storage: register-file FIFO, then the queue that holds precomputed edges
  localparam int FIFO_DEPTH = 128;
  localparam int QUEUE_DEPTH = 4;
  localparam int CHANGE_QUEUE_DEPTH = 16;

  // Scan chains
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int TILE_SCAN_CHAINS = 4;

  // Register ring
  localparam int RING_FRAME_BYTES = 13;
  localparam int RING_FORWARD_CYCLES = 16;
  localparam logic [7:0] RING_OK = 8'h00;
  localparam logic [7:0] RING_RESET = 8'h01;
  localparam logic [7:0] RING_BUSY = 8'h02;
  localparam logic [7:0] RING_ADDRESS = 8'h03;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_ERRORS = 16'h0002;
  localparam logic [15:0] REG_ISSUED = 16'h0003;
  localparam logic [15:0] REG_DROPPED = 16'h0004;
  localparam logic [15:0] REG_COEF_BASE = 16'h1000;
  localparam logic [15:0] REG_BP_BASE = 16'h2000;
  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_5331;

  // Shape table selected by a register access
  localparam logic [1:0] TABLE_COEF = 2'd0;
  localparam logic [1:0] TABLE_BP_LOW = 2'd1;
  localparam logic [1:0] TABLE_BP_HIGH = 2'd2;

  // Sticky error bits
  localparam int ERR_LATE = 0;
  localparam int ERR_SPACING = 1;
  localparam int ERR_LEAD = 2;
  localparam int ERR_STEP = 3;

endpackage
