package pd_pkg;

  // Pipeline depths
  localparam int DETECT_DEPTH = 8;
  localparam int LAG_MARGIN = 4;
  localparam int WINDOW_PAIRS = 160;
  localparam int WINDOWS = 3;
  localparam int EDGE_TYPES = 6;
  localparam int HOLD_OFF_PAIRS = 4;

  // Beat types
  localparam logic [1:0] BEAT_RECORD = 2'b01;
  localparam logic [1:0] BEAT_HEADER = 2'b10;
  localparam logic [1:0] BEAT_RESULT = 2'b11;

  // Register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_COMMAND = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_WINDOW = 16'h0004;
  localparam logic [15:0] REG_REFRESH = 16'h0005;
  localparam logic [15:0] REG_DETECT = 16'h0006;
  localparam logic [15:0] REG_OFFSET = 16'h0007;
  localparam logic [15:0] REG_COEFF = 16'h0010;
  localparam logic [15:0] REG_TREE = 16'h0020;
  localparam logic [15:0] REG_LEAF_LABELS = 16'h0027;
  localparam logic [15:0] REG_STATS = 16'h0030;
  localparam logic [15:0] REG_TEMPLATE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h50444131;

  // Statistics counters, in register order from REG_STATS + 2
  localparam int STAT_PAIRS = 0;
  localparam int STAT_FIFO_BUSY = 1;
  localparam int STAT_RECORDS = 2;
  localparam int STAT_QUEUE_BUSY = 3;
  localparam int STAT_FIFO_OVERFLOWS = 4;
  localparam int STAT_FLAGS_DROPPED = 5;
  localparam int STAT_WINDOWS_CUT = 6;
  localparam int STAT_PULSES_LOST = 7;
  localparam int STAT_PULSES_IGNORED = 8;
  localparam int STAT_PULSES_TRUNCATED = 9;
  localparam int STAT_LOG_OVERWRITES = 10;
  localparam int STATS = 11;

endpackage
